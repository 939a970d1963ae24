# Dense straps for the strap check's own test
set m7_strap_pitch [expr {$m7_strap_pitch / 2}]
