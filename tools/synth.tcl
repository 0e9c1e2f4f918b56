# Synthesis of one level with gatesyn. The make include passes everything through the environment.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir [file dirname $out]

set_thread_count $::env(SYNTH_THREADS)

# libraries, standard cells first since they set the units
read_liberty $::env(SYNTH_LIBS)
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their names and are never joined, so the RTL sign-off check and the
# equivalence proof can pair them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates must stay exactly as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -effort medium -stages $::env(SYNTH_STAGES)

write_netlist -flat $out
write_hints $::env(SYNTH_STAGES)/hints
report_results
stat -flat
report_checks -path_count 5 -group_path_count 5
