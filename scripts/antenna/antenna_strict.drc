# ============================================================================
# antenna_strict.drc  The kit's antenna deck, made strict, for SRAM pins
# ============================================================================
# Reads the kit's antenna.drc from $PDK_ROOT at run time and evaluates it with
# three changes: a layer's metal counts unless a diode or driver is joined at
# that layer, and the has-diode flag that relaxes the limit to Ant.e is never
# set. So a driver that only a higher metal reaches protects nothing below
# it. The GDS holds the SRAMs' own wire and gates behind their pins, which
# check_antennas does not see. Nothing of the kit is kept in the repository.
# Inputs: $input (GDS), $top_cell, $report; optional $threads, $log.
decks = File.join(ENV.fetch('PDK_ROOT'), 'ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks')
# The deck holds non-ASCII text, and a shell without a locale reads files as
# US-ASCII.
text = File.read(File.join(decks, 'antenna.drc'), encoding: 'UTF-8')
edits = [
  ["area(d) > 0.16 ? 1 : 0", "0"],
  ["{ var =>", "{ \"d\" => diode, var =>"],
  ["area(\#{var})", "area(d) > 0.16 ? 0 : area(\#{var})"],
]
edits.each do |from, to|
  raise "antenna_strict.drc: the kit's deck has no '#{from}'" unless text.include?(from)
  text = text.sub(from, to)
end
raise "antenna_strict.drc: the kit's deck sets no script_dir" unless text =~ /^ *script_dir = .*$/
text = text.sub(/^ *script_dir = .*$/, "script_dir = '#{decks}'")
$topcell = $top_cell
$threads ||= '4'
eval(text, binding, File.join(decks, 'antenna.drc'))
