source [file join [file dirname [info script]] settings.tcl]

set lefs [concat [list $tech_lef $cell_lef] $macro_lefs]
set layouts [concat [list $cell_gds] $macro_gds]
exec klayout -zz -r [file join [file dirname [info script]] gds.py] \
  -rd tech_file=$klayout_tech -rd map_file=$klayout_map \
  -rd lef_files=$lefs -rd def_file=$layout_dir/$design.def -rd gds_files=$layouts \
  -rd top_name=$design -rd out_file=$layout_dir/$design.gds >@ stdout 2>@ stderr
