# Functional ECO settings

# Half-width and half-height of the window cleared of fill around each new cell's target, in um
set eco_window_x_um 4.0
set eco_window_y_um 1.2

