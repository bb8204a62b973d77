set platform $::env(PLATFORM_DIR)
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

# The platform gives its via resistances in the units of the kit's Liberty,
# which a library read first sets. With them each via is a resistor of its
# own, as sign-off extracts.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
source $platform/setRC.tcl

# the kit has one set of extraction rules, so every corner gets this SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
