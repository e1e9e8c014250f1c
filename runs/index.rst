Runs
====

Each row is a run that decided something, with its record. Slacks are the worst of the slow and fast corners,
from the flow's extraction unless the row says sign-off.

======================= ============ ========= ======== ========= ============= ========= ============ ========================
run                     stage        WNS       TNS      hold WNS  overflow      DRC       area         record
======================= ============ ========= ======== ========= ============= ========= ============ ========================
synthesis, 64 tags      synthesis    +3 ps est 0        -         -             -         15,364 um2   synth-num-tags
synthesis, 48 tags      synthesis    -         -        -         -             -         61,349 cells synth-num-tags
trial, 64 tags          GDS          +15.8 ps  0        +7.2 ps   -             0         57.6% util   first-full-pass
pass, 48 tags           final        +24.6 ps  0        +9.5 ps   1 edge, 1 trk 0         56.07% util  first-full-pass
sign-off groups, 48     final        +31.2 ps  0        +8.5 ps   -             0         31,007 um2   first-full-pass
whole sign-off
make signoff, clean
make signoff, 3ce909f
======================= ============ ========= ======== ========= ============= ========= ============ ========================
