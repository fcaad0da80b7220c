# Estimates that foretell the extraction rules, so that repair before routing sees the wires that
# extraction will read afterwards.
set_extraction_rules_file $::platform/rcx_patterns.rules
