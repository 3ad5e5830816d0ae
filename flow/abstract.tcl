# Abstract LEF of a stage's database, as the hand-off writes it, for the drop-in check's
# own test on a layout that CI builds

source flow/settings.tcl
source flow/common.tcl

set stage $::env(STAGE)
set out $::env(ABSTRACT_LEF)

read_views 0
read_db $build_dir/$stage/$top.odb
write_abstract_lef -bloat_occupied_layers $out
puts "Abstract of $stage: [llength [[ord::get_db_block] getBTerms]] pins"
