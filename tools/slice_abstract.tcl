# Abstract of the routed slice for the top. The slice's shapes are kept within 1 um of its
# edges and the inside is closed, so that the top's router can leave every edge pin outward on
# its own layer. An abstract that blocks each layer over the whole slice covers the pins, and
# left shorts between neighbouring descriptor nets at the top.
read_db $::env(SLICE_ODB)
write_abstract_lef -edge_detail 1.0 $::env(SLICE_ABSTRACT)
