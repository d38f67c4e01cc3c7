set platform $::env(PLATFORM_DIR)

# every flavour at SS, so that a final database with swapped cells links
source $platform/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind issue
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavour}_SS_nldm_$issue
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

if {[info exists ::env(RESET_ODB)] && $::env(RESET_ODB) ne ""} {
  read_db $::env(RESET_ODB)
  set source $::env(RESET_ODB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_verilog $::env(RESET_NETLIST)
  link_design saluda_cfar
  set source $::env(RESET_NETLIST)
}

# functional mode: the case analysis on test_mode closes the reset bypass
read_sdc constraints/func.sdc

proc fail {message} {
  puts "reset_paths: $message"
  puts "RESET-PATHS FAIL"
  exit 1
}

# The reset pins reach the logic through the synchronizers' clear and preset
# arcs, which sign-off timing does not trace. With the arcs enabled, every pin
# that a path from a reset pin reaches takes an assertion that no clock edge
# launches. Each reset pin may reach only its own reset module's flops and its
# own domain's handshake outputs, and must reach each of those outputs and the
# register that times its logic reset.
set sta_preset_clear_arcs_enabled 1

set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
if {[llength $enables] == 0} {
  fail "no clock gate in $source"
}
set targets [concat [all_registers -data_pins] $enables [all_outputs]]

set cleared_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ DFFASR*" *] -filter "direction == output"]
if {[llength $cleared_outputs] == 0} {
  fail "no synchronizer flop in $source"
}

set allowed {
  rst_n {cells {u_core_reset.*} ports {map_tready* det_tvalid} register u_core_reset.stretched_rst*}
  presetn {cells {u_apb_reset.*} ports {apb_pready} register u_apb_reset.g_registered.registered_rst*}
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set status 0
foreach port {rst_n presetn} {
  set rule [dict get $allowed $port]
  # OpenSTA ends a search at a clear or preset pin, so the paths through the
  # arcs are asked for through the synchronizers' outputs as well. A path end
  # lasts only until the next search.
  set endpoints {}
  foreach through [list {} [list -through $cleared_outputs]] {
    foreach path_end [find_timing_paths -from [get_ports $port] {*}$through -to $targets \
                        -unconstrained -group_path_count 100000 -endpoint_path_count 1] {
      lappend endpoints [get_property $path_end endpoint]
    }
  }
  set good {}
  set bad {}
  set reached {}
  foreach pin $endpoints {
    set name [get_full_name $pin]
    if {[string first "/" $name] < 0} {
      set ok [matches $name [dict get $rule ports]]
    } else {
      set cell [get_full_name [get_cells -of_objects $pin]]
      set ok [matches $cell [dict get $rule cells]]
      if {$ok && [string match [dict get $rule register] $cell] && [get_property $pin lib_pin_name] eq "D"} {
        lappend reached register
      }
    }
    if {$ok} {
      lappend good $name
      lappend reached $name
    } else {
      lappend bad $name
    }
  }
  set good [lsort -unique $good]
  set bad [lsort -unique $bad]

  # the port gating and the register must be there
  set missing {}
  foreach output [get_ports -quiet [dict get $rule ports]] {
    if {[get_full_name $output] ni $reached} {
      lappend missing [get_full_name $output]
    }
  }
  if {[llength [get_ports -quiet [dict get $rule ports]]] == 0} {
    lappend missing [dict get $rule ports]
  }
  if {"register" ni $reached} {
    lappend missing "[dict get $rule register]/D"
  }

  puts [format "reset_paths: %-8s %4d allowed: %s" $port [llength $good] [join $good " "]]
  puts [format "reset_paths: %-8s %4d untimed" $port [llength $bad]]
  foreach name [lrange $bad 0 19] {
    puts "  untimed $name"
  }
  if {[llength $bad] > 20} {
    puts "  ... and [expr {[llength $bad] - 20}] more"
  }
  foreach name $missing {
    puts "  missing $name"
  }
  if {[llength $bad] > 0 || [llength $missing] > 0} {
    set status 1
  }
}

if {$status} {
  puts "RESET-PATHS FAIL"
  exit 1
}
puts "RESET-PATHS PASS"
