# Link a small case's netlist into a database for the rtl check. TRE_SWAP=swap turns plain flops
# into scan flops as flow/scan_swap.tcl does; TRE_SWAP=layout also stitches one chain and adds the
# buffers, clock buffer and spare flop that the later stages leave in a routed netlist.
read_lef build/tech/lef/asap7_tech_1x_201209.lef
read_lef build/tech/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef build/tech/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef build/tech/lef/fakeregfile_128x64.lef
read_liberty build/tech/lib/fakeregfile_128x64.lib
foreach lib [glob build/tech/lib/asap7sc7p5t_*VT_SS_nldm_*.lib] {
  read_liberty $lib
}
read_verilog $::env(TRE_OUT)/synth.v
link_design $::env(TRE_TOP)

set block [ord::get_db_block]
set db [ord::get_db]
set mode $::env(TRE_SWAP)

proc add_port {name direction} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  set port [odb::dbBTerm_create $net $name]
  $port setIoType $direction
  return $net
}

proc add_cell {master name} {
  return [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
}

# The cases have no scan ports, so they are added here as the scan insertion would
set scan_enable [add_port scan_en INPUT]
set scan_in [add_port scan_in INPUT]
set scan_out [add_port scan_out OUTPUT]

# Scan swap
set flops {}
if {$mode in {swap layout}} {
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R)$} $master_name -> edge drive flavour]} continue
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
      if {[dict get $nets $pin] ne "NULL"} { [$scan_inst findITerm $pin] connect [dict get $nets $pin] }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    lappend flops $scan_inst
  }
}

if {$mode eq "layout"} {
  # One chain through a buffer after every flop, as hold repair leaves on the scan path
  set previous $scan_in
  set index 0
  foreach inst $flops {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "chain_[incr index]_out"]
      [$inst findITerm QN] connect $output
    }
    set previous [odb::dbNet_create $block "chain_[incr index]_hold"]
    set buffer [add_cell BUFx2_ASAP7_75t_R "hold_[incr index]"]
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $previous
  }
  [$block findBTerm scan_out] disconnect
  odb::dbNet_destroy $scan_out
  [$block findBTerm scan_out] connect $previous

  # Clock and scan enable each through a buffer from the port
  foreach port {clk scan_en} pin {CLK SE} {
    set port_net [[$block findBTerm $port] getNet]
    set leaf [odb::dbNet_create $block "${port}_leaf"]
    foreach inst $flops {
      [$inst findITerm $pin] disconnect
      [$inst findITerm $pin] connect $leaf
    }
    set buffer [add_cell BUFx4_ASAP7_75t_R "${port}_buffer"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $leaf
  }

  # A spare flop with every input on its tie cell
  set low [odb::dbNet_create $block spare_low]
  set tie [add_cell TIELOx1_ASAP7_75t_L spare_tie]
  [$tie findITerm L] connect $low
  set spare [add_cell SDFHx1_ASAP7_75t_L spare_sdfh]
  foreach pin {CLK D SE SI} {
    [$spare findITerm $pin] connect $low
  }
} else {
  set tie [add_cell TIELOx1_ASAP7_75t_L scan_out_tie]
  [$tie findITerm L] connect $scan_out
}

puts "link_case: [llength [$block getInsts]] cells, [llength $flops] flops swapped, mode '$mode'"
write_db $::env(TRE_OUT)/final.odb
