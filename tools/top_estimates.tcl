# PARASITIC ESTIMATES
# laypnr prices wires by set_wire_rc and set_layer_rc alone unless it is
# given the extraction rules, and then its estimates foretell extraction. At
# global route the top's clock trunk came out 52 ps slower at FF than
# extracted, and the reference register 71 ps later, so hold repair padded
# about 1,700 partition outputs that sign-off found with 60 ps to spare.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
