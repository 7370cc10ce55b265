# =============================================================================
# transition.sdc : maximum transition of release 1.1
# =============================================================================

# Every net's edge is held to a tenth of the clk period. A slow edge spends
# short-circuit current in every gate that it drives and widens the window in
# which coupling from a neighbouring wire can upset the net. The bound holds
# in both modes and at every corner; the slow corner binds.
set_max_transition 1.0 [current_design]
