# The tiles are black boxes read from their own views. Yosys records every
# parameter of the tile on each instance, which the netlist readers of the
# later stages refuse, so they are dropped here.
set names {}
foreach {match name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:icn_tile]] {
  lappend names $name
}
set arguments {}
foreach name [lsort -unique $names] {
  lappend arguments -unset $name
}
if {[llength $arguments]} {
  setparam {*}$arguments t:icn_tile
}

# Every tile's hold bit passes its own configuration pipeline, and the eight
# pipelines of that bit hold equal values, which synthesis merged into tile
# 0's, so that one register drove all eight tiles across the strip. Each link
# stage's and pipeline stage's copy of the reset went the same way, into one
# register for all 48 link stages. The flops of both keep their own cells, and
# so do the top's reset stages, which would otherwise merge into a pipeline's
# copy (reset_top_q into tile 7's, 1.5 mm from the register block).
setattr -set keep 1 *icn_pipeline*/t:\$dff *icn_link_stage*/t:\$dff icn_top/t:\$dff
