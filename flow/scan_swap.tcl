# Scan flop swap: each plain flop becomes its scan twin, with SE on scan_en
source flow/settings.tcl
source flow/scan_flops.tcl
read_db $result_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# The odb has no master swap between cells of different pins: each flop is
# made anew under its own name and joined to the same nets.
set swapped 0
foreach flop [scan_candidates $block] {
  set name [$flop getName]
  set scan_master [$db findMaster [scan_master_name [[$flop getMaster] getName]]]
  set nets {}
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
global_connect

write_db $result_dir/scan_swap.odb
write_def $result_dir/scan_swap.def
