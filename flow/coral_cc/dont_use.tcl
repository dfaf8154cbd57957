# The stock post-placement repair step sets no dont-use list of its own, and the list is not kept in the
# database, so without this hook its hold repair picks the fractional HB delay cells.
set_dont_use $::env(DONT_USE_CELLS)
