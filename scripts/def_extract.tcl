# OpenROAD's extraction of a layout read as DEF, with the kit's calibrated rules, written as SPEF, to compare
# with the layout tool's extraction of the same layout
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(EXTRACT_SPEF)
