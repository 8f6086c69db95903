# ------------------------------------------------------------------------------
# settings.tcl
# Settings of the SRAM clock gating ECO
# ------------------------------------------------------------------------------

# ICGx4 is the smallest gate within the 60 ps clock slew limit at the macro's
# 25 fF clock pin. It takes the place of the pin-side buffer of each branch.
set lp_gate_master         ICGx4_ASAP7_75t_L
set lp_tie_master          TIELOx1_ASAP7_75t_L
set lp_replaced_master     BUFx12_ASAP7_75t_L

# Furthest a gate may land from its macro's clock pin, in um
set lp_gate_reach          10.0
