Undecided points of the rtl check
=================================

The sign-off command's rtl check leaves ``u_coalescer.open_windows[1]`` and ``[2]`` undecided on the layout of
3ce909f (``[1]`` to ``[3]`` on the whole run at 6ce27d2) and falls back on 64 random runs of 20,000 cycles for them.
``open_windows`` is the 5-bit status register that is loaded every cycle with the number of set bits in the 16-bit
``window_open`` vector. Nothing was merged, re-encoded or retimed there. Synthesis kept all five bits and all 16
``window_open`` bits by name, the layout only swapped them for scan flops and resized and buffered the logic
between them, and the check proved every register's clock and reset. Each open point is a purely combinational
compare over 18 inputs (the 16 ``window_open`` bits, the coalescer's registered reset and the flop's scan input,
which drops out with ``scan_en`` held at 0), so no reachable-state invariant is involved.

The two sides of that compare are different adder networks for the same population count. Synthesis builds it as
a tree of 17 full-adder cells for bit 1 (21 for bit 2), and the check's own reading of the RTL builds another
network. The two cones share no node, so the prover's sweep finds no internal equivalence to cut them, and the
SAT proof must do all the work. That takes more conflicts than the check's limit of 3,000:

========================= =================== ================= ================ ==================
run                       bit 1               bit 2             bit 3            undecided at 3,000
========================= =================== ================= ================ ==================
whole run at 6ce27d2      18,349              15,419            11,000           [1], [2], [3]
clean checkout, 3ce909f   19,853              17,483            8,984 (swept)    [1], [2]
========================= =================== ================= ================ ==================

The figures are the conflicts that a single SAT call needed to prove each point alone, taken from the check's saved
miter of each run. Bit 3 of the later run closed within the limit only because its two cones happened to share 94
nodes, which the sweep merged. Whether a bit closes therefore depends on how synthesis draws the adder tree, and
it can change with any rebuild.

The points are equal. Rerunning the check's own prover command on its saved miters with a conflict limit of 20,000
instead of 3,000 proves every compare point of both runs in under 5 seconds. Simulating each open cone over all
2^18 input combinations gives no difference, and BDD collapse and two other engines agree. The project's own
equivalence check of the synthesized netlist against the RTL also passes. We change nothing in the RTL or in
synthesis for this, because the adder form follows the clock and the library and no setting picks it. The note
in the rtl check stays, with this cause.

What was run: the check's own prover command on the two saved miters with limits of 3,000, 10,000 and 20,000
conflicts, a SAT call for each open point alone, and a simulation of every open cone over all 2^18 inputs, with
three copies of the bit-1 compare given a wrong gate input to show that both the simulation and the SAT call find a
difference. These were investigation scripts outside the project. The project's own equivalence check
(``make equiv``) passed on the signed-off synthesized netlist, and ``make equiv-place`` on the placed netlist.
