# Metal-only change of release 1.4

# The change adds STATUS[9] CORE_RESET_SEEN and sets the layout revision in
# ID[7:0] to 1 (specification, Spare cells). Each join names a pin and the
# net that it joins, and the pin leaves the net it was on, a tie net for
# every spare input. A net is named by a pin on it (pin:INSTANCE/PIN), by
# an input port and its input buffers (port:NAME), by its own name
# (net:NAME), or is a new net (new:NAME) driven by the spare output that
# the list of new nets gives. Every name is resolved on the release 1.3
# database before anything changes.

# Spare cells that the change uses
set metal_eco_spares {
  spare_g02_dff1 spare_g02_inv0 spare_g02_oai21 spare_g02_nand2 spare_g62_mux2
  spare_g17_inv0 spare_g63_nand2
}

# New nets and their drivers
set metal_eco_new_nets {
  {u_apb_regs/core_reset_seen_q      spare_g02_dff1/Q}
  {u_apb_regs/core_reset_seen_next   spare_g02_nand2/Y}
  {u_apb_regs/core_reset_seen_hold_n spare_g02_oai21/Y}
  {u_apb_regs/pwdata_9_n             spare_g02_inv0/Y}
  {u_apb_regs/status_read_9          spare_g62_mux2/X}
  {u_apb_regs/prdata_0_next_n        spare_g17_inv0/Y}
  {u_apb_regs/prdata_0_next          spare_g63_nand2/Y}
}

# Joins
set metal_eco_joins {
  {spare_g02_dff1/D       new:u_apb_regs/core_reset_seen_next}
  {spare_g02_dff1/CLK     {pin:u_apb_regs/status_q\[0\]$_DFF_PN0_/CLK}}
  {spare_g02_dff1/RESET_B {pin:u_apb_regs/status_q\[0\]$_DFF_PN0_/RESET_B}}
  {spare_g02_dff1/SCD     {pin:u_apb_regs/status_q\[0\]$_DFF_PN0_/Q}}
  {spare_g02_dff1/SCE     {pin:u_apb_regs/status_q\[1\]$_DFF_PN0_/SCE}}
  {{u_apb_regs/status_q\[3\]$_DFF_PN0_/SCD} new:u_apb_regs/core_reset_seen_q}
  {spare_g02_inv0/A       port:apb_pwdata[9]}
  {spare_g02_oai21/A1     new:u_apb_regs/pwdata_9_n}
  {spare_g02_oai21/A2     net:u_apb_regs/_0552_}
  {spare_g02_oai21/B1     new:u_apb_regs/core_reset_seen_q}
  {spare_g02_nand2/A      {pin:u_apb_regs/u_sync_core_reset/q$_DFF_PN0_/Q}}
  {spare_g02_nand2/B      new:u_apb_regs/core_reset_seen_hold_n}
  {spare_g62_mux2/S       net:u_apb_regs/_1505_}
  {spare_g62_mux2/A0      new:u_apb_regs/core_reset_seen_q}
  {spare_g62_mux2/A1      net:u_apb_regs/net7404}
  {u_apb_regs/_3503_/A    new:u_apb_regs/status_read_9}
  {spare_g17_inv0/A       {pin:u_apb_regs/prdata\[0\]$_DFFE_PN0P_/D}}
  {spare_g63_nand2/A      new:u_apb_regs/prdata_0_next_n}
  {spare_g63_nand2/B      net:u_apb_regs/_1101_}
  {{u_apb_regs/prdata\[0\]$_DFFE_PN0P_/D} new:u_apb_regs/prdata_0_next}
}
