# Fast hold and slow setup at every endpoint of a routed stage, read as the ECO reads them
source [file join [file dirname [info script]] setup.tcl]
read_stage $env(READ_STAGE) 1
set out $env(READ_OUT)
file mkdir $out

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/nominal.spef
foreach {corner scale} $corner_capacitance_scale {
    exec python3 [file join [file dirname [info script]] spef_corner.py] $out/nominal.spef $out/$corner.spef $scale
    read_spef -corner $corner $out/$corner.spef
}
read_constraints
foreach {corner scale} $corner_capacitance_scale {
    read_spef -corner $corner $out/$corner.spef
}

report_checks -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.25 -format end -digits 4 \
    > $out/hold_fast.rpt
report_checks -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1.0 -format end -digits 4 \
    > $out/setup_slow.rpt
