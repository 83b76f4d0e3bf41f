read_db $::env(SNC_DB)

# Shapes are kept within 10 um of the edges, which holds every signal pin, and the rest of each
# busy layer is closed. The met5 straps are opened again after writing.
write_abstract_lef -edge_detail 10 $::env(SNC_ABSTRACT)
write_def $::env(SNC_DEF)
