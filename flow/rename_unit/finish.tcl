source flow/common/open.tcl

read_db $::env(BUILD)/results/5_4_eco.odb
set results $::env(BUILD)/results

# FILL
# Every row gap gets a filler of its neighbours' threshold flavor, so that the
# deck sees continuous wells and implants. Decap cells are left out, since
# cells added after routing can break spacing to the wires above them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

# NAMES
# Verilog keeps nets and instances in one name space, and the resizer can
# name a new buffer after the net it drives. Such an instance takes a suffix,
# so that the written netlist reads back.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    incr renamed
  }
}
utl::info FLW 10 "Renamed $renamed instances that shared a net's name."

# OUTPUTS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_stage $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
