Dumai-ATS memory map from old banks to new
==========================================

The fragment store and the waiter store each hold 512 words of 64 bits, eight slots for each of up to 64 tags. The
original architecture placed each store in two 256x64 single-port macros. That shape is withdrawn, so each store
now takes four 128x64 macros, split by depth. The request context keeps its two 64x64 two-port regfiles
unchanged. The block is built with 48 tags (``NUM_TAGS``). The address map does not depend on the tag count, so
the tables below hold for any count from 48 to 64.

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

Tag t's slots in a bank take rows 4 x (t mod 32) to 4 x (t mod 32) + 3. For example, tag 37, slot 5 was old bank
1, row 37 x 4 + 2 = 150, and is now FS3 (tag[5] = 1, slot[0] = 1), row 5 x 4 + 2 = 22.

With ``NUM_TAGS`` below 64 the upper tags are unused. At 48 tags, tags 32 to 47 take rows 0 to 63 of FS2, FS3, WS2
and WS3, and rows 64 to 127 (old rows 192 to 255) are never written.

Each cycle reads or writes one even and one odd slot of one tag, so only the two macros of the tag's half are
enabled. Each macro takes its own row address. The two slots of a cycle can therefore lie in different rows,
which the fragment store needs when a fill pair's pages are covered by entries in slots 1 and 2.

The slot means a different thing in each store:

- In the fragment store, slot k holds the tag's k-th translation entry in address order, as it arrived (64 bits,
  laid out as the interface specification's Translation entry).
- In the waiter store, slot p holds the waiters of page p of the window. Waiter w takes bits 13w+11 to 13w
  (source ID) and bit 13w+12 (valid), for w = 0 to 3, and bits 63:52 are 0.

Request context
---------------

The context is 64 rows of 128 bits, row = tag, in two ``fakeregfile_64x64``. CTX0 holds bits 63:0 and CTX1 bits
127:64. The request builder writes a row at allocation, and the dispatcher and the reissue path share the read
port. The map is the same as before the change. At 48 tags, rows 48 to 63 are never written.

========== ========= =====================================================================
bits       macro     field
========== ========= =====================================================================
7:0        CTX0      function number
27:8       CTX0      PASID
28         CTX0      privileged
63:29      CTX0      page group bits 34:0 (page number bits 37:3)
77:64      CTX1      page group bits 48:35 (page number bits 51:38)
85:78      CTX1      page mask, one bit for each page of the window
86         CTX1      write requested by some miss
87         CTX1      execute requested by some miss
127:88     CTX1      0
========== ========= =====================================================================

Placement
---------

The macros stand in the 205.794 x 158.32 um die as the final layout of the first full pass places them. The
origin is the lower left corner of the macro as placed, and the west column is mirrored so that its pins face the
dispatch channel.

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
