# ===========================================================================
# lef.tcl : abstract LEF of a hardened level
# ===========================================================================

read_db $::env(VIEW_ODB)

# Every layer that carries a shape is blocked over the whole outline, so the
# parent routes nothing across the block on those layers
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
