# M8 and M9 resistance
# The platform gives the two power layers no resistance, which stops the grid analysis, so they take the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
