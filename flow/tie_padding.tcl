# TIE CELL PADDING
# conb_1 next to some cells (o21ai_0, and3_1) breaks the n+ poly contact spacing, so it keeps a
# site free on each side. Padding lasts only for the session, so every stage that legalizes sets it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
