# SCAN FLOPS
# Each DFFHQNxN is replaced by its SDFHxN twin with SE on scan_en and SI on its own QN until stitching.
# Synchronizer first stages keep their plain flop, so no chain passes through them.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  if {[string match *.stage1* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_$pin]
    }
    [$twin findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $twin rename $name

  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect [[$twin findITerm QN] getNet]
  incr swapped
}
puts "scan swap: $swapped flops"
