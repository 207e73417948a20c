# Estimates that forecast the slow extraction

# The platform's fitted wire values read routed paths far better than the sign-off does:
# on run 20's tree stage they gave +0.346 ns in func, forecasts from the extraction rules
# at the sign-off's slow capacitance -0.844 ns, and the routed layout then read -1.559 ns.
# Placement and tree repair therefore time wires as the rules forecast them.
set channel [file tempfile slow_rules slow_wires.rules]
close $channel
exec python3 [file join [file dirname [info script]] .. flow scale_rules.py] $::env(RCX_RULES) $slow_rules \
  --resistance 1.0 --capacitance $::env(SLOW_WIRE_CAPACITANCE)
set_extraction_rules_file $slow_rules
file delete $slow_rules
puts "estimates: forecast from the extraction rules at [set ::env(SLOW_WIRE_CAPACITANCE)] times their capacitance"
