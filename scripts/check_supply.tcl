# Fails on a supply pin of a cell or SRAM left off VDD and VSS, or a supply net without pins or grid
#   SUPPLY_DB=build/flow/global_place.odb openroad -exit scripts/check_supply.tcl
source flow/common.tcl
if {![info exists ::env(SUPPLY_DB)]} {
  puts "check_supply: FAIL, SUPPLY_DB is not set"
  exit 1
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_db $::env(SUPPLY_DB)
set block [ord::get_db_block]

# Supply nets and their pins
set failures 0
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne $type} {
    puts "check_supply: FAIL no $type net $name"
    incr failures
  } elseif {[llength [$net getBTerms]] == 0 || [llength [$net getSWires]] == 0} {
    puts "check_supply: FAIL $name has no pin of the block or no grid"
    incr failures
  }
}

# Every supply pin of every instance on the net of its kind
set pins 0
set open 0
set supply_pins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $supply_pins $master]} {
    dict set supply_pins $master [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      list [$mterm getName] [$mterm getSigType]
    }]
  }
  foreach pin [dict get $supply_pins $master] {
    lassign $pin name type
    set iterm [$inst findITerm $name]
    incr pins
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq $type} continue
    if {$open < 5} {
      puts "check_supply: FAIL [inst_path $inst]/[[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
    incr open
  }
}
if {$open} {
  puts "check_supply: FAIL $open of $pins supply pins unconnected"
  incr failures
} else {
  puts "check_supply: ok   $pins supply pins on VDD and VSS"
}

if {$failures} {
  puts "check_supply: FAIL ($failures findings)"
  exit 1
}
puts "check_supply: PASS"
