# Revision 2.1 spare-cell patch

# Gates: name, spare role, input pins with the net or patch gate that drives each, and the pins that the output takes over
# Nets are named as in the release 2.0 database. The comment above each group gives the function that equivalence proves.
set patch_gates {}

# Log trigger: clear on a rising LOG_ARM or during MBIST, and disarm during MBIST
# _50511_ is config_loaded & log_arm, _00666_ is ~armed, _09025_ is mbist_running and _08824_ is the 2.0 next state of armed.
# _97884_ is the OA211 of frozen, whose A1 | A2 was ~(config_loaded & log_arm), and C of _97750_ clears triggered.
lappend patch_gates {log_clear_n aoi21 {A1 _50511_ A2 _00666_ B _09025_} {_97884_/A1 _97884_/A2}}
lappend patch_gates {log_clear inv {A gate:log_clear_n} {_97750_/C}}
lappend patch_gates {armed_hold_n inv {A _08824_} {}}
lappend patch_gates {armed_next nor2 {A gate:armed_hold_n B _09025_} {u_log.armed$_SDFFE_PP0P_/D}}

# ID register version 3 to 4: set bit 10 when the ID word is read
# _14040_ is data_word == 0, _14035_ is the inverted LOG_DONE state, and _98820_ buffers hrdata[10] to its port.
lappend patch_gates {id_bit10_n aoi21 {A1 _14040_ A2 _14035_ B u_ahb_regs.hrdata[10]} {}}
lappend patch_gates {id_bit10 inv {A gate:id_bit10_n} {_98820_/A}}

# IDCODE version 3 to 4: capture 1 into bit 30 under IDCODE
# _30178_ is the Capture-DR state, _30176_ decodes the IDCODE instruction, _30183_ is the 2.0 next state of dr_shift[30].
lappend patch_gates {idcode_bit30 ao22 {A1 _30178_ A2 _30176_ B1 _30183_ B2 _30183_} {_74931_/A}}

# Pins that take the nearest cluster's tie, so that they read 0
# The OR5 inputs of hrdata[8] and hrdata[9] carried the ID word's version bits, and the AO21 inputs of dr_shift[28] and [29] the IDCODE's.
set patch_ties {_57249_/A _57237_/A _74941_/B _74934_/B}

# Pins that move to another net of the 2.0 database
# Shift-DR then takes dr_shift[29] and [30] only outside Capture-DR (_30179_ in place of _30184_), as the RTL gives Capture-DR priority.
set patch_moves {_74941_/A2 _30179_ _74934_/A2 _30179_}
