Dumai-ATS memory map from old banks to new
==========================================

The fragment store and the waiter store each hold 512 words of 64 bits, eight slots for each of up to 64 tags. The
original architecture placed each store in two 256x64 single-port macros. That shape is withdrawn, so each store
now takes four 128x64 macros, split by depth. The request context keeps its two 64x64 two-port regfiles
unchanged. The block is built with 48 tags (``NUM_TAGS``, level ``dumai_ats``) and with 64 (level
``dumai_ats_64tags``). The address map does not depend on the tag count, so the tables below hold for any count
from 48 to 64.

Address equations
-----------------

=========== =============================== =================================
field       old (two 256x64 a store)        new (four 128x64 a store)
=========== =============================== =================================
bank        slot[0]                         {tag[5], slot[0]}
row         {tag[5:0], slot[2:1]}           {tag[4:0], slot[2:1]}
=========== =============================== =================================

Each old macro splits by depth. Its rows 0 to 127 move to the new bank with tag[5] = 0 and its rows 128 to 255 to
the bank with tag[5] = 1, at the same row less 128. In terms of the old address, the new bank is {old row[7], old
bank} and the new row is old row[6:0].

Fragment store and waiter store
-------------------------------

================== ============ ========== ========= ============ ============
old bank           old rows     tags       slots     new macro    new rows
================== ============ ========== ========= ============ ============
fragment bank 0    0 to 127     0 to 31    even      FS0          0 to 127
fragment bank 0    128 to 255   32 to 63   even      FS2          0 to 127
fragment bank 1    0 to 127     0 to 31    odd       FS1          0 to 127
fragment bank 1    128 to 255   32 to 63   odd       FS3          0 to 127
waiter bank 0      0 to 127     0 to 31    even      WS0          0 to 127
waiter bank 0      128 to 255   32 to 63   even      WS2          0 to 127
waiter bank 1      0 to 127     0 to 31    odd       WS1          0 to 127
waiter bank 1      128 to 255   32 to 63   odd       WS3          0 to 127
================== ============ ========== ========= ============ ============

Tag t's slots in a bank take rows 4 x (t mod 32) to 4 x (t mod 32) + 3. With ``NUM_TAGS`` below 64 the upper
tags are unused. At 48 tags, tags 32 to 47 take rows 0 to 63 of FS2, FS3, WS2 and WS3, and rows 64 to 127 (old
rows 192 to 255) are never written. At 64 tags every row of the eight macros is used.

The slot means a different thing in each store:

- In the fragment store, slot k holds the k-th translation entry of the tag's response in the order of arrival,
  laid out as the Translation entry of the interface specification (Record formats). An entry is written only
  while a requested page of the tag is still uncovered, so the slots after the last useful entry keep old data.
- In the waiter store, slot p holds the waiters of page p of the window (page number bits 2:0). Waiter w takes
  bits 13w+11 to 13w (source ID) and bit 13w+12 (valid), for w = 0 to 3, and bits 63:52 are 0.

A write or a read takes one even and one odd slot of one tag, so it enables at most the two macros of that tag's
half. The write and the read of one cycle may fall in different halves, and up to four macros of a store are then
enabled together. When both need the same macro the write normally goes ahead, and the dispatcher presents the
read again in the next cycle. A read that has lost in two consecutive cycles takes the macro in the next cycle in
which the tracker writes a beat's first pair or nothing, and the write that it meets is written in the next cycle
instead (design specification, Memories). In release 1.0 every write went ahead.

Each fragment macro takes its own row address, because the two pages of a fill pair can lie in consecutive
entries of different rows (see the first example below). The waiter store always writes and reads the two
records of one slot pair, so its two macros of a half take the same row. The 2:1 select on tag[5] sits after the
macro outputs in the read cycle and is driven by a copy of tag[5] registered with the read.

Worked examples
---------------

The three examples follow one window to its tag. A write miss from source 0x0A1 at virtual address
0xFFFF_8000_1234_5000 (function 3, PASID 0x1234A, privileged) opens a window for page group 0x1_FFFF_0000_2468,
and the miss is page 5 of that window. A second miss on page 5 from source 0x0A2 and misses on pages 1, 2 and 3
join it. The window closes with page mask 0x2E and is given tag 37 (tag[5] = 1, tag[4:0] = 5).

Fragment store. The response returns four entries, 4 KB for each of pages 1, 2 and 3 and one 8 KB entry for pages
4 and 5. The tracker writes slots 0 and 1 in one cycle and slots 2 and 3 in the next, or a cycle later when a
dispatch read displaces the first write.

====== ============= ================ ================
slot   pages         old bank, row    new macro, row
====== ============= ================ ================
0      1             0, 148           FS2, 20
1      2             1, 148           FS3, 20
2      3             0, 149           FS2, 21
3      4 and 5       1, 149           FS3, 21
====== ============= ================ ================

The dispatcher then reads one fill pair a cycle. Page 1 comes from FS2 row 20. Pages 2 and 3 come from FS3 row 20
and FS2 row 21 in the same cycle, which is the case that needs a row address for each macro. Page 5 comes from
FS3 row 21. Pages 0 and 4 are not read, because no miss asked for them.

Waiter store. The request builder writes one slot pair a cycle, pair 0 with the allocation and pairs 1 to 3 in
the three cycles after it, so every row of the tag is written, including those of pages without waiters. A write
that a dispatch read displaces is written in the next cycle, and the later pairs follow it. The dispatcher reads
the records of a fill pair at the same row, in the cycle of its fragment read.

====== ============= ================ ================
page   slot pair     old bank, row    new macro, row
====== ============= ================ ================
1      0             1, 148           WS3, 20
2      1             0, 149           WS2, 21
3      1             1, 149           WS3, 21
5      2             1, 150           WS3, 22
====== ============= ================ ================

Page 5 holds two waiters, so WS3 row 22 holds 0x0000_0000_0214_50A1: waiter 0 is source 0x0A1 with bit 12 set
and waiter 1 is source 0x0A2 with bit 25 set.

Request context
---------------

The context is 64 rows of 128 bits, row = tag, in two ``fakeregfile_64x64``. CTX0 holds bits 63:0 and CTX1 bits
127:64. The request builder writes a row at allocation, and the dispatcher and the reissue path share the read
port, the dispatcher first. The map is the same as before the change. At 48 tags, rows 48 to 63 are never
written, and at 64 tags every row is used.

The last column is the worked example above, tag 37. Its row 37 holds 0xE000_048D_1123_4A03 in CTX0 and
0x0000_0000_004B_BFFF in CTX1.

========== ============ ===================================================== =================
bits       macro bits   field                                                 tag 37
========== ============ ===================================================== =================
7:0        CTX0 7:0     function number                                       0x03
27:8       CTX0 27:8    PASID                                                 0x1234A
28         CTX0 28      privileged                                            1
63:29      CTX0 63:29   page group bits 34:0 (page number bits 37:3)          0x7_0000_2468
77:64      CTX1 13:0    page group bits 48:35 (page number bits 51:38)        0x3FFF
85:78      CTX1 21:14   page mask, one bit for each page of the window        0x2E
86         CTX1 22      write requested by some miss                          1
87         CTX1 23      execute requested by some miss                        0
127:88     CTX1 63:24   0                                                     0
========== ============ ===================================================== =================

Placement
---------

The macros stand in the 205.794 x 158.32 um die as the final layout of 3ce909f places them. The origin is the
lower left corner of the macro as placed, and the west column is mirrored so that its pins face the dispatch
channel.

========= ============================== ================== ===========
macro     instance                       origin (um)        orientation
========= ============================== ================== ===========
FS0       ``u_fragment_store.FS0``       90.72, 15.12       MY
FS1       ``u_fragment_store.FS1``       127.44, 15.12      R0
FS2       ``u_fragment_store.FS2``       90.72, 38.88       MY
FS3       ``u_fragment_store.FS3``       127.44, 38.88      R0
WS0       ``u_waiter_store.WS0``         90.72, 62.64       MY
WS1       ``u_waiter_store.WS1``         127.44, 62.64      R0
WS2       ``u_waiter_store.WS2``         90.72, 86.40       MY
WS3       ``u_waiter_store.WS3``         127.44, 86.40      R0
CTX0      ``u_request_context.CTX0``     162.00, 56.16      R0
CTX1      ``u_request_context.CTX1``     162.00, 86.40      R0
========= ============================== ================== ===========

The even banks (FS0, FS2, WS0, WS2) form the west column and the odd banks the east, so the select on tag[5]
chooses between two macros of one column, 23.76 um apart.

Check
-----

``make memory-map`` runs the testbench inside a second top, ``memory_map_tb``, that watches the pins of all ten
macros. Each write's macro and row give a tag and slot by the tables above. A fragment-store write must carry the
entry that the reference model holds for that slot, and a tag's waiter records and context words must all have
been written, with the expected contents, when its Translation Request is taken. It runs at the level's tag count
on the four bench runs that write every macro (workload, collisions, errors and invalidation), in CI and at
sign-off. A displaced write does not enable its macro, so the check sees it once, in the cycle in which it is
written.

Over its runs the check also requires every row that the level's tags reach to have been written and judged at
least once. A fragment row counts when it is written, and a waiter or context row when its tag's Translation
Request is taken. The check fails with the first missing row of each macro.

========= ====================== ====================== ================
level     FS0, FS1, WS0, WS1     FS2, FS3, WS2, WS3     CTX0, CTX1
========= ====================== ====================== ================
48 tags   rows 0 to 127          rows 0 to 63           rows 0 to 47
64 tags   rows 0 to 127          rows 0 to 127          rows 0 to 63
========= ====================== ====================== ================

``make test-memory-map`` shows the check failing on an RTL copy with FS1 and FS2 wired to each other's place, on
the invalidation run alone, which leaves rows of all four fragment macros unwritten at either tag count, and on a
design file whose testbench defines are not an object.
