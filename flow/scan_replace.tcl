set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

# scan_replace crashes on ASAP7 and swapMaster refuses a master with more
# pins, so each flop is rebuilt under its own name. SI is looped to the
# flop's own QN until the chains are stitched, which adds no wire.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $data_net
  [$flop findITerm QN] connect $output_net
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $output_net
  incr replaced
}

# any other flop would stay out of the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![regexp {^(SDFH|ICG)} [$master getName]] && ![$master isBlock]} {
    utl::error FLW 101 "[$inst getName] ([$master getName]) has no scan version"
  }
}
utl::info FLW 102 "$replaced flops replaced by scan flops"
