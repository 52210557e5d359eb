# Place and route hooks

namespace eval hooks {}

# Estimate wires by the kit's extraction rules
# Without the rules file the estimates follow set_wire_rc and set_layer_rc alone.
proc hooks::timing {} {
  set_extraction_rules_file $::kit/rcx_patterns.rules
}
