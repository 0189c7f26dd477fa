# Mesquite clock tree settings

# Clock tree
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DLL* DHL*}
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set repair_slew_margin 20
set repair_cap_margin 20
set cts_setup_margin 0
set cts_hold_margin 15

# SRAM clock gates
# A leaf-strength gate keeps the macro clock pin within the clock slew limit and arrives about as early as the leaf buffer it replaces.
set macro_gate_cell ICGx8DC_ASAP7_75t_L
