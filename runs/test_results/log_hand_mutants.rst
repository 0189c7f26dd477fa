.. Written by tests/mutants/log_hand.sh from the patches in tests/mutants/log_hand.

==========================  =========  ==========  =========
Mutant                      Top bench  Unit bench  Proof
==========================  =========  ==========  =========
01_rev20_condition          killed     killed      killed
02_armed_not_inverted       killed     killed      killed
03_log_arm_dropped          killed     killed      killed
04_log_arm_differs          killed     killed      killed
05_mbist_removed            killed     killed      killed
06_mbist_keeps_armed        killed     killed      killed
07_mbist_keeps_triggered    killed     killed      killed
08_mbist_keeps_frozen       killed     killed      killed
09_mbist_before_load        survived   killed      killed
10_no_reset                 killed     killed      killed
==========================  =========  ==========  =========
