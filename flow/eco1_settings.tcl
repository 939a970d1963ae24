# Functional ECO settings

# Half-width and half-height of the window cleared of fill around each new cell's target, in um
set eco_window_x_um 4.0
set eco_window_y_um 1.2

# Detailed route of the touched nets with every other net held: rounds that guard a held shape which the router's
# check finds too close to a new wire, and the margin in um that a guard adds to the violation's box (the corner
# spacing of M2 and M3)
set eco_route_rounds 3
set eco_guard_margin_um 0.02
