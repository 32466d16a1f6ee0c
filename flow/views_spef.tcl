source flow/config.tcl
source flow/config_route.tcl
source flow/config_views.tcl
set source $::env(VIEWS_SOURCE)
set views $::env(VIEWS)
set top $::env(TOP)

read_db $source.odb

# one nominal extraction; each corner takes its spread on capacitance, as in the flow's own timing
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
set nominal $views/${top}_nominal.spef
write_spef $nominal
set spef [open $nominal]
set text [read $spef]
close $spef
file delete $nominal

dict for {corner settings} $view_corners {
  set scale [dict get $settings rc_scale]
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
    error "the extracted SPEF has no capacitance unit of 1 PF to scale"
  }
  set spef [open $views/${top}_$corner.spef w]
  puts -nonewline $spef $scaled
  close $spef
  puts "spef: $corner capacitance scale $scale"
}
