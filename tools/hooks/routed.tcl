# Repair on extracted parasitics after detailed routing, with the changed nets routed again.
repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
