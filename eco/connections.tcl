# =============================================================================
# connections.tcl : spare cells of release 1.3 and their new connections
# =============================================================================

# Patched RTL (eco/rtl.patch) mapped by hand onto the spare groups nearest the
# readout's control and output stages. Net names are those of the routed
# database of release 1.2; nets that do not exist there are created. Every
# listed pin leaves its tie net first.

# -----------------------------------------------------------------------------
# Spare cells used
# -----------------------------------------------------------------------------

# instance       role
set eco_roles {
    spare_1_4_2  {stage_blank[9] next state, valid and not gap}
    spare_1_4_4  {stage_blank[9] next state}
    spare_1_4_9  {register u_readout.stage_blank[9]}
    spare_1_3_9  {register u_readout.stage_blank[10]}
    spare_1_3_8  {drives stage_blank[10] to the output stage}
    spare_0_4_9  {register u_readout.stage_blank[11]}
    spare_0_4_8  {drives stage_blank[11] to bit 31}
    spare_0_4_7  {rc_tdata[15] next state}
    spare_0_5_7  {rc_tdata[31] next state}
    spare_0_4_6  {output enable, marker or blanked bin}
    spare_0_4_2  {output enable, combined with merged}
    spare_0_4_0  {output enable, to the enable gate}
}

# -----------------------------------------------------------------------------
# Nets moved aside
# -----------------------------------------------------------------------------

# The Metal2 wire of this net runs over the output pin of spare_1_4_9 and
# leaves the pin no access point. The net keeps its pins and is routed again
# with the changed nets.
set eco_moved_nets {
    {u_readout.g_delay\[8\].held_weight\[46\]}
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

# instance        pin      net
set eco_connections {
    spare_1_4_2   A        {u_readout.stage_valid\[8\]}
    spare_1_4_2   B        _18868_
    spare_1_4_2   Y        u_readout.eco_blank_next_n

    spare_1_4_4   A        u_readout.eco_blank_next_n
    spare_1_4_4   B        {u_readout.stage_gap\[8\]}
    spare_1_4_4   Y        u_readout.eco_blank_next

    spare_1_4_9   D        u_readout.eco_blank_next
    spare_1_4_9   CLK      clknet_leaf_3__00633_
    spare_1_4_9   RESET_B  net10065
    spare_1_4_9   SCE      net7720
    spare_1_4_9   SCD      {u_readout.stage_gap\[9\]}
    spare_1_4_9   Q        {u_readout.stage_blank\[9\]}
    {u_readout.stage_gap[8]$_DFF_PP0_}  SCD  {u_readout.stage_blank\[9\]}

    spare_1_3_9   D        {u_readout.stage_blank\[9\]}
    spare_1_3_9   CLK      clknet_leaf_0__00633_
    spare_1_3_9   RESET_B  net8457
    spare_1_3_9   SCE      net12287
    spare_1_3_9   SCD      {u_readout.stage_last\[4\]}
    spare_1_3_9   Q        {u_readout.stage_blank\[10\]}
    {u_readout.sequencer_last$_DFF_PP0_}  SCD  {u_readout.stage_blank\[10\]}

    spare_1_3_8   A        {u_readout.stage_blank\[10\]}
    spare_1_3_8   X        u_readout.eco_blank_far

    spare_0_4_9   D        u_readout.eco_blank_far
    spare_0_4_9   CLK      clknet_leaf_6__00633_
    spare_0_4_9   RESET_B  net12750
    spare_0_4_9   SCE      net7909
    spare_0_4_9   SCD      {u_readout.result\[4\]}
    spare_0_4_9   Q        {u_readout.stage_blank\[11\]}
    {u_readout.stage_gap[11]$_DFF_PP0_}  SCD  {u_readout.stage_blank\[11\]}

    spare_0_4_8   A        {u_readout.stage_blank\[11\]}
    spare_0_4_8   X        u_readout.eco_blank_east

    spare_0_4_7   A0       {u_readout.result\[15\]}
    spare_0_4_7   A1       {u_readout.stage_blank\[11\]}
    spare_0_4_7   S        net5492
    spare_0_4_7   X        u_readout.eco_data_15
    {u_readout.rc_tdata[15]$_DFF_PP0_}  D  u_readout.eco_data_15

    spare_0_5_7   A0       {u_readout.result\[31\]}
    spare_0_5_7   A1       u_readout.eco_blank_east
    spare_0_5_7   S        net5492
    spare_0_5_7   X        u_readout.eco_data_31
    {u_readout.rc_tdata[31]$_DFF_PP0_}  D  u_readout.eco_data_31

    spare_0_4_6   A1       net1779
    spare_0_4_6   A2       net1797
    spare_0_4_6   B1       {u_readout.stage_blank\[11\]}
    spare_0_4_6   Y        u_readout.eco_reload_n

    spare_0_4_2   A        _01317_
    spare_0_4_2   B        u_readout.eco_reload_n
    spare_0_4_2   Y        u_readout.eco_hold_n

    spare_0_4_0   A        u_readout.eco_hold_n
    spare_0_4_0   Y        u_readout.eco_hold
    _19824_       B1       u_readout.eco_hold
}
