source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

# UNIT ESTIMATES
# The estimate of a net is linear in each layer's and cut's value, so one
# estimate with a single layer at unit value and the rest near zero gives
# that layer's share of every net as the router sees it. Zero itself is
# refused for signal wires, hence the small value.
set metals {M1 M2 M3 M4 M5 M6 M7}
set cuts {V1 V2 V3 V4 V5 V6 V7}
set folder $::env(RC_PROBE_DIR)
file mkdir $folder
foreach probe [concat $metals $cuts] {
  foreach layer $metals {
    set value [expr {$layer eq $probe ? 1.0 : 1e-9}]
    set_layer_rc -layer $layer -resistance $value -capacitance $value
  }
  foreach cut $cuts {
    set_layer_rc -via $cut -resistance [expr {$cut eq $probe ? 1.0 : 1e-9}]
  }
  estimate_parasitics -global_routing -spef_file $folder/$probe.spef
  file delete $folder/${probe}_fast.spef
  file rename -force $folder/${probe}_slow.spef $folder/$probe.spef
  puts "PROBE: $probe written"
}
