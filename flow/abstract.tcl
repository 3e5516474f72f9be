source flow/settings.tcl
load_stage 7_final
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(TOP).lef
