# ===========================================================================
# spef.tcl : parasitics of a level at one corner
# ===========================================================================

read_db $::env(VIEW_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)

# The kit's extraction rules are nominal only. The slow and fast corners
# scale every capacitance by 1.12 and 0.88, which are the max and min RC of
# the sign-off timing. Resistance stays nominal.
set factor $::env(VIEW_RC_FACTOR)
if {$factor != 1.0} {
  adjust_rc -cc_factor $factor -gndc_factor $factor
}
write_spef $::env(VIEW_OUT)
