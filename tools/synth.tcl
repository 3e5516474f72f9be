# gatesyn script, run from the project root by tools/tools.mk
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(THREADS)

foreach lib $env(SLOW_LIBS) { read_liberty $lib }
read_lef -tech $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef -library $lef }

# keep the scan twins and delay cells for the back end
set_dont_use {sg13g2_sdfrbp* sg13g2_sdfrbpq* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold}

# register names must survive for the RTL comparison at sign-off
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach file $env(RTL_INCLUDES) { read_rtl -include $file }
read_rtl -top $env(TOP) -parameter LANES=$env(LANES) {*}$env(RTL_FILES)
link_design $env(TOP)

set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir /opt/signoff -read_dir [file dirname $env(SDC)] $env(SDC)

synthesize -stages $out/stages
report_results
write_netlist $out/synth.v
write_reference -findings $out/reference.findings $out/reference.v

stat -flat
