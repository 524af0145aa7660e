# SCAN FLOPS
# Each DFFHQN flop is rebuilt as the SDFH flop of the same drive and threshold
# when the synthesized netlist is loaded, so area and timing count the scan mux
# from the first floorplan. SE joins scan_en here, and SI is stitched after
# global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([LRS]+)$} $master_name -> drive threshold]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
puts "Scan swap: $swapped flops now SDFH, $plain other flops left as they are"

# CONSTRAINTS
# Destroying a flop also empties every exception that named it, and write_sdc
# would then write those exceptions without their objects. The SDC is read
# again on the scan netlist.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
