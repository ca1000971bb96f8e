# Each flop with a scan twin is replaced by the twin under the same name and nets. The router has no scan
# commands, so this is done in the database; the twins have only QN, as the flops that they replace.
# Until the chains are stitched, SI takes the flop's own output, so that no input floats.
proc swap_scan_flops {scan_enable} {
  global scan_swap
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} [$master getName] -> function vt]} {
      continue
    }
    if {![dict exists $scan_swap $function]} {
      continue
    }
    set twin [$db findMaster "[dict get $scan_swap $function]_ASAP7_75t_$vt"]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "${name}_scan"]
    }
    [$inst findITerm SI] connect [$output getNet]
    incr swapped
  }
  puts "scan: $swapped flops swapped for their scan twins"
  return $swapped
}
