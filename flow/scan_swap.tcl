# Scan flop swap: every plain flop becomes its scan twin of the same flavour and drive.
# The scan input is looped back from the flop's own output until the chains are stitched.
source flow/settings.tcl
source flow/checks.tcl
set_thread_count 4

read_db build/tre_engine/2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { fail "scan_en has no net" }

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R)$} $master_name -> edge drive flavour]} {
    if {[regexp {^DFF} $master_name]} { lappend kept "[$inst getName] ($master_name)" }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} { fail "no scan twin for $master_name" }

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
  set loop [dict get $nets QN]
  if {$loop eq "NULL"} {
    set loop [odb::dbNet_create $block "${name}_scan_loop"]
    [$scan_inst findITerm QN] connect $loop
  }
  [$scan_inst findITerm SI] connect $loop
  incr swapped
}
puts "scan_swap: $swapped flops swapped, [llength $kept] kept"
foreach line $kept { puts "  kept $line" }

global_connect
check_supplies 0

write_db build/tre_engine/3_scan.odb
write_verilog build/tre_engine/3_scan.v
