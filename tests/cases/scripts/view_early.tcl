# The view's arcs lose their early derate, so its outputs reach the next
# register 5% late in hold.
if {[get_cells -quiet u_block] ne ""} {
  set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
}
