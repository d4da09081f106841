# Run by OpenROAD on a DEF, one corner a session, as the sign-off extraction runs
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# VIA RESISTANCE
# The platform's technology LEF gives the cuts no resistance; the kit's gives one per cut
set kit_lef [open $::env(KIT_TECH_LEF)]
set layer ""
foreach line [split [read $kit_lef] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && $layer ne ""} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getType] ne "CUT"} {
      error "cut resistance for $layer, which the layout has no cut layer for"
    }
    $tech_layer setResistance $ohms
    puts "cut $layer $ohms ohm"
  }
}
close $kit_lef

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
