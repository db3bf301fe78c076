# Metal-only change: database of the spliced layout

source flow/eco/setup.tcl

# Read the spliced DEF, which the level's final stage takes as its routed stage
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build_dir/route.def
write_db [stage_file route odb]
puts "eco: route.odb written in $build_dir"
