# Checks read either the flow's database or a DEF, so that they also run in other tools.
proc read_layout {path} {
  if {![file exists $path]} {
    error "no layout at $path"
  }
  if {[file extension $path] eq ".def"} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
      read_lef $lef
    }
    read_def $path
  } else {
    read_db $path
  }
  return [ord::get_db_block]
}
