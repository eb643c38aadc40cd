# ============================================================================
# bad_chains.tcl
# Writes a placed netlist with three damaged scan chains
# ============================================================================

# Chain 3 loses its last link (SI fed from the flop's own QN), the last flop
# of chain 7 has SE tied low, and chain 11 gains an inverter before its
# output buffer. Only the first two are faults.

set folder $::env(BAD_CASE_DIR)
file mkdir $folder
read_db $::env(BAD_CASE_ODB)

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Last scan flop of a chain, found from its output buffer back through any
# repair and hold buffers.
proc last_flop {chain} {
  set buffer [[ord::get_db_block] findInst "scan_out_buffer_$chain"]
  set net [[$buffer findITerm A] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "chain $chain: [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $driver
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      error "chain $chain ends on [$driver getName] ($master)"
    }
    set net [[$driver findITerm A] getNet]
  }
  error "chain $chain: no flop within 16 cells of its output"
}

# ----------------------------------------------------------------------------
# Chain 3: broken link
# ----------------------------------------------------------------------------

set flop [last_flop 3]
set si [$flop findITerm SI]
$si disconnect
$si connect [[$flop findITerm QN] getNet]
puts "bad_chains: [$flop getName] SI from its own QN"

# ----------------------------------------------------------------------------
# Chain 7: scan enable tied low
# ----------------------------------------------------------------------------

set flop [last_flop 7]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] bad_chain_tie]
set low [odb::dbNet_create $block bad_chain_low]
[$tie findITerm L] connect $low
set se [$flop findITerm SE]
$se disconnect
$se connect $low
puts "bad_chains: [$flop getName] SE tied low"

# ----------------------------------------------------------------------------
# Chain 11: extra inversion
# ----------------------------------------------------------------------------

set buffer [$block findInst scan_out_buffer_11]
set input [$buffer findITerm A]
set net [$input getNet]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] bad_chain_inverter]
set inverted [odb::dbNet_create $block bad_chain_inverted]
$input disconnect
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$input connect $inverted
puts "bad_chains: inverter before scan_out_buffer_11"

write_verilog $folder/bad_chains.v
