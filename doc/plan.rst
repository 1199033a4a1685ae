LDPC decoder cluster: design specification
===========================================

The cluster is the soft-decision decoder of an SSD controller. The controller sends it a codeword when hard
decoding of a read has failed, together with a 6-bit likelihood for each of the 16 values of every symbol, and
gets back the corrected symbols with a status. The code is a quasi-cyclic nonbinary LDPC code over GF(16) with
1,152 symbols, of which 1,056 carry a 528-byte sector with its metadata.

The cluster holds eight identical decoder engines (``ldpc_engine``, one hardened partition placed eight times)
and a top level (``ldpc_cluster``) that hands each codeword to a free engine, collects results with their tags,
and holds the AHB-Lite registers. Everything runs on ``dec_clk`` at 1.0 GHz except the AHB-Lite port and the
interrupt, which run on the 400 MHz ``fab_clk``. The process is ASAP7. Ports, registers and the behaviour seen
at them are specified in the interface specification. The decoder follows Choi and Lee,
"Block-Layered Decoder Architecture for Quasi-Cyclic Nonbinary LDPC Codes", Sections 3.2, 4.1 and 4.2.

The code
--------

The parity-check matrix H has three block layers and 36 block columns. Each block is a 32 x 32 circulant
permutation whose entries are powers of alpha, so every symbol has exactly one edge in each layer and every
check row has 36 edges. Row r of layer l meets block column c at symbol ``32c + ((r + s[l][c]) mod 32)``, with
the coefficient ``alpha^((e[l][c] + r) mod 15)``. The field is GF(16) with the primitive polynomial
x^4 + x + 1 and alpha = 2. A symbol is its 4-bit value.

The shift table s and the exponent table e are:

.. code-block:: text

   block column  0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 32 33 34 35
   s[0]          0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0
   s[1]          7 17 24 22 12  1 31 18 20 26 28  0 25 16 13  3 10 11 19  2  4 23  6  6 30  5 27  8  9 14 29 15 13 26 21  7
   s[2]         22  3 16 20 25 26  0 23 29 11 26 14  1 13 19  7  9 12 10 24  0  5  6 17 17  8 21 28 31 30 18 27 15  4 28  2
   e[0]         14 11  1  4  7  4 12 11  9 11 12 12 12 12 14  4 12  9  2 13  4  4  6  8 10  4  1  6 11  7 11  1 12  4  9 14
   e[1]          2  9  1  7  8 12 11  4  4  8  4  1  8  8 14  7 11  5  0 12  1 14  8  2 10 13  7  2 14  0  2  6  2 11  1 11
   e[2]         13 12  0 11 13  6  9  1  1  6 10 13 10  0  6  5  4  4  4 12  4 14  3 11 12  6  2  1  7 10  0  4 10  8  0  0

The reference model produces the tables (``python3 -m model package``) and writes them, with the GF(16)
tables, into ``rtl/ldpc_code_pkg.sv``. A test checks that the committed package equals the generator's output.

How the tables were chosen
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two rows of layers l and l' share two symbols, and so close a 4-cycle in the binary image of H, exactly when two
block columns c and c' have the same shift difference ``s[l][c] - s[l'][c] (mod 32)``. With 36 block columns
and only 32 differences, at least four column pairs collide in every pair of layers, and each collision makes 32
4-cycles. The search reaches that minimum.

The rule is a fixed search from a fixed seed. Layer 0 is the identity in every block column. Layers 1 and 2
start from random shifts drawn by NumPy's default generator seeded with 1152, and 20,000 single-entry changes
follow, each kept when the count of colliding column pairs does not grow. The search ends at 12 colliding pairs
(four per pair of layers), which is 384 binary 4-cycles. Exponent tables are then drawn from the same
generator, and the first one is taken that passes three tests:

* no 4-cycle cancels. Around a 4-cycle through columns c and c' the coefficients multiply out to one exactly when
  ``e[l][c] - e[l'][c] = e[l][c'] - e[l'][c'] (mod 15)``, whatever the row, and such cycles are the ones that can
  lower the rank and the minimum distance;
* H has rank 96;
* the 96 x 96 part of H in block columns 33 to 35 is nonsingular, so the encoder can be systematic.

Rank
~~~~

H has 96 rows, so its rank is at most 96. The model brings the 96 x 96 submatrix in block columns 33 to 35 to
the identity by Gaussian elimination over GF(16), and its determinant is alpha^10, which is not zero. Those 96
columns are therefore independent, every row of H is needed, and the rank is 96 (``python3 -m model rank``
prints the proof's figures). The code has 1,152 - 96 = 1,056 information symbols.

A binary code built the same way would lose two ranks, because the rows of each layer add up to the all-ones
word. Here the coefficient changes with the row, and the elimination shows that no such dependency is left.

Encoding
~~~~~~~~

The encoder is systematic. Symbols 0 to 1,055 (block columns 0 to 32) carry the information, and symbols
1,056 to 1,151 (block columns 33 to 35) carry the parity ``A_p^-1 A_i x_i``, where A_p and A_i are the parts of
H in the parity and information columns. The cluster itself never encodes. The encoder exists to make test
vectors.

Number formats
--------------

============================== ====================== =========================================================
value                          format                 range
============================== ====================== =========================================================
input entry                    6 bits, unsigned       0 to 63, in steps of 0.25 (two fraction bits)
posterior and message entries  8 bits, unsigned       0 to 255, same scale, saturating
difference D                   9 bits, signed         -255 to 255
D minus its minimum            9 bits, unsigned       0 to 510, then saturated to 8 bits
============================== ====================== =========================================================

A smaller entry means a more likely symbol value, and the best entry of every vector is 0. An input vector is
brought to that form on load by subtracting its own minimum, and its entries are then zero-extended to 8 bits,
which keeps the scale. The 9-bit difference is the fix of design review finding
R8.

Algorithm
---------

The engine and the reference model agree bit for bit on every message and posterior word, so the steps below are
exact. A vector has 16 entries, and entry a belongs to symbol value a.

Load
   The posterior ``P_v`` of symbol v is its input vector minus that vector's minimum, zero-extended. A soft-read
   unit normally sends vectors whose best entry is already 0. Since the first variable-to-check step subtracts
   its own minimum, an offset on a whole input vector changes no result either way. Every
   check-to-variable message starts at zero.

Message words
   A message is stored in 40 bits as four symbol values i0 to i3 and three values w1 to w3. It expands to
   ``R(a) = 0`` if a = i0, else w1 if a = i1, else w2 if a = i2, else w3. Every symbol that is not listed reads as
   w3, and the cleared all-zero word expands to all zeros. In traces and in the message banks, i0 to i3 are bits
   [15:0] (i0 lowest) and w1 to w3 are bits [39:16] (w1 lowest). A posterior word has entry a at bits [8a+7:8a].

Variable to check
   For each edge, ``D(a) = P_v(a) - R_old(a)`` as a 9-bit signed value, ``m = min_a D(a)`` and
   ``Q(a) = min(255, D(a) - m)``. The vector is then permuted by the edge's coefficient h, ``U(h*a) = Q(a)``.
   Symbol 0 stays in place.

Check node
   Edge k = 1 to 36 of a row is block column k - 1. The forward recursion is ``F_1 = U_1`` and
   ``F_k(b) = min over b' + b'' = b of max(F_{k-1}(b'), U_k(b''))`` for k = 2 to 35, where + is the GF(16)
   addition (exclusive or). The backward recursion is ``B_36 = U_36`` and B_k from B_{k+1} and U_k in the same
   way for k = 35 down to 2. The outputs are ``V_1 = B_2``, ``V_36 = F_35`` and, for k = 2 to 35,
   ``V_k(b) = min over b' + b'' = b of max(F_{k-1}(b'), B_{k+1}(b''))``.

Truncation
   The 16 entries of V_k are sorted ascending by value and then by symbol value, and the first four are kept as
   b0 to b3 with values t0 to t3. The new word holds ``i_j = h^-1 * b_j`` and ``w_j = t_j - t0`` for j = 1 to 3.
   t0 is zero in practice, because every vector that enters the check node has a zero entry, but it is
   subtracted anyway.

Write-back
   The new message expands to R_new, and ``P_new(a) = min(255, Q(a) + R_new(a))`` minus its minimum over a. The
   engine stores P_new and the new message word of this layer.

Iterations
   One iteration runs layers 0, 1 and 2 in order. The rows of one layer touch disjoint symbols, so their order
   does not change the result. After each iteration the hard decision ``x_v = argmin_a P_v(a)``, taking the
   lowest a on a tie, is checked against all 96 checks. The decode stops converged when all are satisfied, and
   otherwise stops not converged when the number of iterations run reaches the cap. A cap of 0 behaves as 1.

Converged is therefore reported only for a hard-decision vector that is a codeword. The output is the hard
decision of the last iteration in either case.

An example helps with the permutation. Take h = alpha^2 = 4 and Q with its zero at a = 3. Then
h * 3 = alpha^2 * alpha^4 = alpha^6 = 12, so U has its zero at entry 12. On the way back, a kept symbol b0 = 12
becomes i0 = alpha^-2 * 12 = 3 again.

The engine
----------

An engine loads a codeword at one symbol per cycle into its posterior banks, decodes it layer by layer, and sends
the hard decisions out as 72 beats of 16 symbols. It contains five units.

=============== =================================================================================================
unit            function
=============== =================================================================================================
``gf_perm``     multiplies the symbol values of a vector by the row's coefficient on the feed path (a rotation of
                the 15 nonzero entries in power order) and the four kept symbols of each new message by its inverse
``vn_unit``     expands the old message, forms the 9-bit difference, normalizes and saturates; at write-back, adds
                the new message and normalizes the posterior
``cn_unit``     four ``minmax_array`` instances (forward, backward, left merge, right merge), the forward and
                backward stores and their addressing
``c2v_sort``    keeps the four best entries of each merged vector and subtracts the best
``row_ctrl``    the code tables, row, layer and iteration counters, bank scheduling, the layer-change hazard, the
                parity check, codeword load and result unload
=============== =================================================================================================

Pipeline and throughput
~~~~~~~~~~~~~~~~~~~~~~~

The sizing parameter is the number of entries P that each min-max array produces per cycle, and P = 4. A
recursion step needs the whole previous vector, and a vector is complete at most three cycles after its last
entries issue. At P = 4 a step issues for four cycles, so the next step of the same row can issue seven cycles
after the one before. We interleave two rows of the same layer, row A in cycles 0 to 3 and row B in cycles 4 to 7
of each eight-cycle slot, which keeps the arrays busy. Those two rows touch disjoint symbols, so interleaving needs
no hazard check. The three-cycle bound on the recursion is a requirement and is never deepened. An assertion
checks it in simulation.

The merge arrays start once the recursions pass the middle of the row, as in Section 4.2 of Choi and Lee. The
left merge pairs stored forward vectors with live backward ones and the right merge does the reverse, so both
finish with the recursions. The two end messages V_1 and V_36 need no merge. They are held in registers and sorted
where the merge arrays leave the sorter room, so the sorter never takes more than its eight entries a cycle
(design review finding R9).

================================================================ =======================================
figure                                                           value
================================================================ =======================================
recursion steps per row (forward and backward in parallel)       34
row pairs per iteration                                          48
array cycles per iteration, 48 x 34 x 8                          13,056
slots per row pair in the schedule                               36
schedule cycles per iteration, 48 x 36 x 8                       13,824
layer-change holds inside an iteration with these tables          none
drain at the end of each iteration (stall cycles)                15
cycles per iteration, worst measured in the engine testbench     13,857
requirement                                                      at most 15,000
================================================================ =======================================

The schedule spends two slots per pair beyond the 34 steps. Slot s feeds block column s to the forward recursion
and block column 35 - s to the backward one, so each side sees all 36 columns. Slot 0 passes the first feeds
through the arrays against the identity vector (0 at symbol 0 and 255 elsewhere), so that F_1 and B_36 take the
same path as every other step. At a layer change the next layer reads
symbols that the last pair of the current layer may still be writing. ``row_ctrl`` holds the first pair of the new
layer for as many slots as the fixed schedule needs, worked out from the shift tables. With this code's tables
the changes from layer 0 to 1 and from 1 to 2 need no hold. The change from layer 2 back to layer 0 falls at the
end of an iteration, where the engine drains for 15 cycles anyway, waiting for the last write-backs and the parity
decision. ``stat_stall`` is high in every drain cycle and in every hold cycle, so STALL_COUNT shows 15 cycles per
iteration run.

A codeword's decode time is its load (1,152 cycles), its iterations and its unload (about 270 cycles from
``stat_done`` to the last beat taken, with ``out_ready`` high). With eight engines, a stream of codewords that
converge in one iteration leaves the cluster at about one codeword per 1,900 cycles, and at two iterations about
one per 3,600 cycles, which is 2.4 and 1.3 Gbit/s of decoded symbols.

The unload is bound by the posterior reads, since each of the 1,152 hard decisions comes from one posterior word.
All five posterior banks are read side by side, each bank through its own block columns (column c is in bank
c mod 5) at an address of its own, so bank 0, with eight of the 36 columns, sets the length at 256 reads. Each
bank shifts its decisions into a buffer of two halves, one per beat of the column, and a half is read again only
after its beat has been loaded into the port register. Each half has a clock gate of its own on the free clock,
open only in the cycles in which a decision arrives for it, so the 640 buffer registers need no load enable and
stay unclocked outside an unload. The beats leave in symbol order, at most one every two
cycles, so a bank that runs ahead of the port waits. The buffers hold 640 bits per engine. The LLR port
could load one codeword per 1,152 cycles, so the engines set the rate.

A framing-error result reads no bank. Its 72 beats are zeros and are loaded into the port register without the
posterior reads, which would cost bank power and serve nothing.

P = 2 would need 26,112 array cycles per iteration and cannot meet the requirement. P = 8 shortens the loop to
five cycles with three rows interleaved, and since three does not divide 32, each layer ends with a pair, for
about 6,630 array cycles per iteration. We build P = 4.

Memories
~~~~~~~~

============================== ============================= =====================================================
memory                         macros                        content
============================== ============================= =====================================================
posterior banks P0 to P4       5 x ``sram_256x128``          one word per symbol, 16 entries of 8 bits
message banks C0 to C4         5 x ``sram_256x128``          one word per symbol, at the same bank and address as
                                                             its posterior, holding its three layer messages
                                                             (layer l at bits [40l+39:40l])
forward store F, backward B    2 x ``rf_128x64`` (1R1W)      the first half of each row's forward and backward
                                                             vectors, two words a vector
============================== ============================= =====================================================

Block column c lives in bank ``c mod 5`` at addresses ``32 * (c div 5)`` to ``32 * (c div 5) + 31``, so bank 0
holds eight block columns (256 words) and the others seven. Posterior and message banks are accessed in pairs
with one address. Each variable-to-check vector is used twice, once by each recursion. It is formed from a fresh
read each time, and a short buffer keeps the second copy for the write-back, so a symbol costs two reads and one
write of its bank pair per layer (design review finding R7). A slot touches four block columns, two feeds and two
write-backs. The schedule gives the feed reads the odd cycles of each eight-cycle window and the write-backs the
even ones, so no two requests ever meet at a bank and no conflict queue is needed. The F and B stores
hold two rows' half vectors (68 words) and the next pair's first vectors.

Every macro input and output is registered next to the macro, with no logic between the macro and that register,
so read data arrives three cycles after the request. The kit's Verilog for these macros cannot be used (the
register file's model has single-port pins, and the SRAM model ORs each write into the old word), so the project
keeps its own behavioural models with the Liberty pin names in ``macros/`` and uses them in every simulation
(design review finding R10). The SRAM model also counts its reads when a sign-off testbench is built, so that the
engine's and the cluster's testbenches can check bank reads, which no port shows, on the RTL and on the netlists
alike. The F and B stores run on the datapath clock, which is gated off outside decodes except during a reset or
scan shift. The cluster's testbench therefore also counts the register file model's clock edges and expects none
while every engine is idle.

The top level
-------------

``cw_dispatch`` registers the LLR port at the west edge and sends each codeword whole to the lowest-numbered
engine that is enabled and free, over one 96-bit bus along the spine with a register stage at every engine pair
and a valid for each engine. It keeps its own busy bit for each engine, set when it sends the engine a first
symbol and cleared only after ``out_collect`` has taken that engine's last beat and the engine reports idle again.
``out_collect`` takes whole results from finished engines in round-robin order, so results can leave out of
order, and the tag on every beat tells them apart. ``ahb_regs`` holds the iteration cap, the enables, busy flags,
codeword, failure and stall counters, and the interrupt status and enable.

Floorplan
---------

The die is an L: a 1.6:1 rectangle whose north-east fifth belongs to the host-interface controller. It holds two
rows of engines with a horizontal spine between them, five engines in the south row and three in the north row,
west of the notch. The north engines are mirrored about the x axis, so every engine's port edge faces the spine.
Channels between engines are at most 12 um wide and carry only repeaters. The spine holds all top logic. The LLR
bus enters at the west end of the spine, the output bus leaves through one channel of the south row to pins on the
south edge, and the AHB-Lite port, ``irq`` and both clock pins sit on the notch edges near the inner corner of the
L, the point nearest to all eight engines.

Engine
~~~~~~

The engine's size follows from its macros and its cells.

=================================================================== =========================================
figure                                                              value
=================================================================== =========================================
``fakeram_256x128`` outline                                         16.72 x 84.0 um (1,404.5 um2)
``fakeregfile_128x64`` outline                                      8.36 x 33.6 um (280.9 um2)
macro area, 10 x 1,404.5 + 2 x 280.9                                14,607 um2
placed cells (logic, scan, hold buffers, clock tree, repair)        27,000, about 5,000 um2
core at 46% utilization, 14,607 + 5,000 / 0.46                      about 25,500 um2
core outline, first estimate                                        130 x 197 um
core outline as placed (run *engine place 4*)                       144.8 x 219.2 um, 31,740 um2
core outline as routed (run *engine route 1*)                       147.0 x 222.8 um, 32,742 um2
cells as routed (run *engine route 1*)                              9,291 um2, 51.2% of the core less macros
core at 46% for those cells, 14,607 + 9,291 / 0.46                  151.5 x 229.8 um, 34,803 um2
engine outline at 46% (die, 0.54 um edge)                           152.6 x 230.9 um, 35,216 um2
core as routed (run *engine route 2*)                               151.5 x 229.5 um, 34,775 um2
engine outline as routed (run *engine route 2*)                     152.6 x 230.6 um, 35,187 um2
cells as routed (run *engine route 2*)                              9,214 um2, 45.7% of the core less macros
=================================================================== =========================================

Two rows of 84 um banks take 168 of the 197 um, which leaves a band of 29 um between them, too small for the
compute logic and too low for the 33.6 um stores (design review finding R1). The compute area is therefore a
cross. Posterior banks stand in the north row and message banks in the south row, each posterior above its
message bank, in N or FN orientation only. From west to east a row is a pin channel of 8 um, P0 (N), P1 (FN), a
central column of 30 um, P2 (N), P3 (FN), a pin channel of 8 um and P4 (N). The macros' pins are on their west
edges, so every pin edge faces a channel or the central column. The column and the band together give about
8,800 um2 and hold the min-max arrays, the F and B stores (upright in the column), the variable-node unit, the
permutation and the sorter. The channels hold the bank registers and their hold buffers. Each macro input needs
room for about five hold buffers, about 8,300 in an engine, and they are counted in the 27,000 cells (design
review finding R2).

The macros block M1 to M4 only, so M5 and M6 cross them. All signal pins are on the north edge. Utilization is
measured by the project's own script as standard-cell area (placed logic, buffers, clock cells and taps, without
fill or decap) over core area less macro area, and must end between 45% and 47%. The floorplan script sizes the
core from the synthesized cell area grown by 1.29, the growth of the first routed engine (clock tree, hold
buffers and repair), which had ended at 51.2% with a growth of 1.16. The second routed engine ended at 45.7%. This
is a first floorplan, judged
at global route and reshaped from the first synthesis, keeping the width-to-height ratio that the die needs.

Die
~~~

====================================== ===================================================================
figure                                 value
====================================== ===================================================================
south row, 5 x 130 + 4 x 12            698 um, 710 um with the edge margins
height, 2 x 197 + spine                435 um, with a spine of about 41 um
north row, 3 x 130 + 2 x 12            414 um, west of the notch
notch                                  about 290 x 200 um, 19% of the rectangle
die area                               about 250,800 um2
as placed (run *cluster place 4*)      788.7 x 493.0 um less a notch of 315.3 x 226.4 um (18.4%),
                                       317,490 um2, spine 40.3 um, channels 11.8 um
as routed (run *cluster route 1*)      799.5 x 499.8 um less a notch of 319.6 x 229.9 um (18.4%),
                                       326,104 um2, for an engine of 148.1 x 223.8 um
with the engine at 46%                 821.3 x 513.3 um less a notch of 328.0 x 236.9 um (18.4%),
                                       343,856 um2 (bounding box 421,569 um2), spine 39.4 um
as routed (run *cluster route 2*)      823.1 x 514.4 um less a notch of 328.9 x 236.7 um (18.4%),
                                       345,514 um2 (bounding box 423,345 um2), for an engine of
                                       152.6 x 230.6 um at 45.7%
====================================== ===================================================================

The north row fits in the 420 um left beside the notch, and 710 by 435 um is the 1.6:1 rectangle.

Clocks and resets
-----------------

``dec_clk`` drives the engines and the top's data path. ``fab_clk`` is asynchronous to it and drives only
``ahb_regs``, the far side of the crossings and ``irq``. Crossings never wait for an answer from the other
domain, so a reset of either domain alone cannot hang the other.

* Settings cross from ``fab_clk`` to ``dec_clk`` as a held word with a qualifier that falls before the word changes
  and rises three ``fab_clk`` cycles later. The ``dec_clk`` side copies the word in every cycle in which the
  synchronized qualifier is high. ``fab_rst_n`` never changes the word and its qualifier on one edge: a setting
  write already crossing is finished first, because its data phase has ended and software counts it as done, and the
  reset values then cross in the same steps as a write once the reset has ended. The steps after a write and the
  last edges of ``fab_rst_n`` are kept in short shift registers rather than flags, so that they are known after a
  reset of any length.
* Done and fail events cross as one pulse per engine, four ``dec_clk`` cycles long. That is 1.5 ns more than a
  ``fab_clk`` period, so the synchronizer always samples it, and the ``fab_clk`` side counts its rising edges. The
  pulses are built from the last four cycles of the engines' own outputs and have no reset, so ``dec_rst_n`` cannot
  start one and a pulse that has started finishes. The ``fab_clk`` detectors follow the synchronized level during
  ``fab_rst_n`` and for two edges after it, so ``fab_rst_n`` cannot make an event either. Two pulses of one engine
  would merge if its events came closer than seven ``dec_clk`` cycles. They never do: an engine's results are at
  least 143 cycles apart (72 beats, at most one every two cycles), and after a ``dec_rst_n`` the settings copy, the dispatcher and the engine's
  framing path take at least 18 cycles from R0 to the first ``stat_done``, while the last one before the reset comes by E3.
  An earlier version crossed a toggle per engine, which could not be given a reset without faking an event across
  the crossing, so four-state simulation left the counters and ``irq`` unknown.
* Busy flags cross as levels through ``sync_2ff``, and the stall count as a held word with a qualifier.

Both reset inputs are asserted and released synchronously to their own clocks, and every control flip-flop has a
synchronous reset, apart from the event pulses above, which must carry a ``stat_done`` from just before an engine's
reset. ``fab_rst_n`` resets the AHB-Lite slave directly, so a transfer in the first cycle after it ends
is taken normally (design review finding R4). ``dec_rst_n`` is registered at its pin and again next to each top
unit and each engine port, and each engine registers it once more. We chose the extra stages so that each copy
drives a local load within one cycle. The top units' copies are held one edge longer than the engines' copies, so
that the top and the engines run from the same edge. Otherwise, after a one-cycle reset, the collector and the
dispatcher would register the engines' outputs from before the reset. The latencies are given in the interface
specification. Clock gates are
``clk_gate`` instances with their test enable on ``scan_en``. Every gate is forced open while its domain is in
reset, so gated registers see the reset, except the ten gates of the unload buffers. Their registers have no
reset, and each half is rewritten whole, 16 decisions of four bits, before its beat is loaded.

Clock tree budgets
~~~~~~~~~~~~~~~~~~

The limits are 600 ps of insertion delay and 100 ps of skew, measured flat through the hierarchy at every corner
with the SDC's derates, from the clock port (its driving cell included) to every register and macro clock pin.
The top builds its own balanced ``dec_clk`` trunk from the notch corner to each engine's clock port, and the
engine builds its tree from that port.

Insertion delay is the latest late latency of any sink. Skew is taken between two sinks of one clock as the late
latency of one less the early latency of the other, less the late less early latency of the clock path that they
share, because a shared buffer cannot be slow for one sink and fast for the other on the same edge (common path
pessimism removal). The skew figure is the worst such pair. For example, in the engine alone two flops whose clock
paths part at the root buffer of its tree share 13.8 ps of late less early latency at aged SS, and that part is
not skew. The flat clock script finds the worst pair by walking the clock network as a tree, and prints
beside it the balance, the latest less the earliest late latency, which is the skew that the tree builds with one
derate on both sides.

At aged SS a late cell delay is derated by 1.05 x 1.04 = 1.092 and an early one by 0.95. Two clock paths that
share nothing can therefore differ by (1.092 - 0.95) / 1.092 = 13% of their late delay before any skew is built
in. Between flops in two different engines almost the whole path is unshared. With the first split of 230 ps
for the trunk and 300 ps in the engine, that spread alone was 0.13 x 530 = 69 ps and left 31 ps for built skew,
which no tree meets (case C3 of the design review). The budgets are therefore:

============================================ ============== ===================== ==================
part                                         late delay     spread at 13%         built skew
============================================ ============== ===================== ==================
top trunk, clock port driver included        200 ps         26 ps                 16 ps
engine tree                                  250 ps         33 ps                 25 ps
total                                        450 ps         59 ps                 41 ps
============================================ ============== ===================== ==================

Spread and built skew add up to 100 ps between any two flops, and the 450 ps of insertion leaves 150 ps below the
cap. The top's own registers are balanced to the engines' insertion delay, so that paths between the top and an
engine see the same budget. The delays are late figures at aged SS. Above the leaf buffers the clock routes on M5
and M6 in the engine and on M6 and M7 at the top, and a script reports the share of that wire routed below its
layers (at most 5%).

The routed trees are measured flat on the databases of runs *engine signoff 5* (the engine alone) and *cluster
signoff 6* (the top with its eight engines). Only the engine alone at FF meets the skew limit:

======== ======== ============ ========== ==========
level    corner   insertion    skew       balance
======== ======== ============ ========== ==========
engine   SS       416.8 ps     137.7 ps   105.3 ps
engine   TT       315.3 ps     106.4 ps   82.2 ps
engine   FF       272.5 ps     95.0 ps    75.1 ps
top      SS       639.0 ps     183.4 ps   108.1 ps
top      TT       492.4 ps     137.6 ps   90.3 ps
top      FF       430.0 ps     129.9 ps   92.5 ps
======== ======== ============ ========== ==========

At the top the worst pair at aged SS is a register file's read clock in ``u_engine1`` against a flop in
``u_engine5``, so it shares only the trunk down to the hub. The skew of such a pair splits into a trunk share and
an engine share, split at the first cell behind each engine's clock pin. The trunk's share is the worst pair of
those cells, the late latency at one less the early latency at another less their shared trunk. The engine's
share is its latest late less its earliest early latency counted from that cell, since two engines share nothing
inside. The two shares add up to 183.5 ps,
which bounds every pair in two engines, and the worst pair reaches 183.4 ps.

================================ ==================== ============ ============
part at aged SS                  late delay           skew share   budget share
================================ ==================== ============ ============
top trunk, to the engine pins    227.3 to 230.5 ps    26.2 ps      42 ps
engine tree                      408.5 to 408.9 ps    157.3 ps     58 ps
total                            639.0 ps             183.4 ps     100 ps
================================ ==================== ============ ============

The trunk keeps within its share, although its delay is over budget. The engine's share is 99 ps over, and most
of it is built skew: with one derate the engine's sinks spread over 105.3 ps, the memory clock pins last, against
the 25 ps of built skew in the budget. The ``fab_clk`` tree of the top reads 16.9 ps of skew at aged
SS. Before skew was defined this way, the script took the latest late less the earliest early latency over all
sinks, which counted the derate on the shared path as skew (195.8 ps at the top and 159.3 ps in the engine at aged
SS).

Clock trees as built
~~~~~~~~~~~~~~~~~~~~

The engine's tree is built by its own script, ``flow/clock_ldpc_engine.tcl``, on SLVT buffers, with the clock wire
above the leaf cells limited to M5 and M6. Every register and memory hangs on a leaf cell beside it. Each of the
RTL's 22 clock gates (the kit's ``ICGx1``) is sized up to ``ICGx4`` and copied beside every group of up to 16 of
its registers within 25 um. A memory gets a copy of its own on the kit's strongest gate, ``ICGx8DC``, since its
clock pin loads the copy as much as sixty registers would. Every gate takes the free clock. The gates of the parked
entries and the check node's operands have the datapath gate's enable ANDed into their own, so that their registers
see one gate delay rather than two. The few free registers hang on leaf buffers. BUFx8 buffers then drive up to
eight leaf cells each, BUFx12f buffers up to eight of those within 60 um, and the levels above four each, up to a
root that takes four at most. The root's four taps stand a quarter of the way from their groups' centroids toward
the root, which takes the longest of its branches from 88 to about 66 um. A clock net that the post-route repair
finds near the slew limit gets the next size of its driver before any buffer goes on it. The global router keeps
only the nets without a register clock pin on the clock layers and counts a gate's clock pin as one, and its
incremental repair rounds route torn-up clock nets again below them. Each clock net therefore gets back, after the
rounds, the guides of the route that repair was judged on, and the guides of the nets above the leaf cells that
still lie below M5 move onto M5 and M6 before the detailed route (run *closure 7*). The ``dec_clk`` pin sits
at the north edge and the root near the middle of the registers, about 110 um away, so a buffer beside the pin and
a repeater halfway to the root drive that wire. The tree builder's own tree was five levels deep below each gate
and padded with delay buffers, and its macros, given a tree of their own, ran well ahead of the registers (run
*engine signoff 2*).

The top's trunk is built by ``flow/clock_ldpc_cluster.tcl``. A root buffer at the ``dec_clk`` pin feeds a hub at
the centre of the eight engine clock pins, and eight lines of equal segment count and length run from the hub to
a buffer beside each pin, the nearer engines' lines making up length with detours in the spine and channels. The
top's registers are split into groups of at most 150 um, each with its own tree fed by a line from a second hub,
and each line is rebuilt until the group's mean slow arrival meets the engines' pin arrival plus their internal
latency from the engine's Liberty view. ``fab_clk`` gets a tree of its own from the tree builder.

A register line needs about 420 ps at aged SS for a tap 30 to 350 um from the hub. Built of BUFx12f segments of
about 105 um, the lines folded back on themselves, their routed segments coupled to each other, and the groups
came out up to 113 ps apart at FF (design review C4). Each line is now a chain of BUFx4 buffers laid straight
from the hub to its tap, with segments of at most 50 um, so that the buffers give the latency: 12 to 18 stages,
each about 22 ps plus 0.4 ps per um at aged SS (run *cluster route 4*). Being mostly cell delay, the lines gain
more at FF than the engine lines do, and the top's groups then arrive 30 to 41 ps before the engines' registers
on the estimate.

On the second pass (runs *engine signoff 2* and *cluster route 2*) the engine's registers see the clock 328 ps
after the engine pin on average at aged SS, and the trunk reaches the engine pins in 264.6 to 267.1 ps, within
2.5 ps of each other. On the first pass (runs *engine route 1* and *cluster route 1*) neither tree met its budget. The engine's
latency ran from 292 to 496 ps at aged SS before routing, against 250 ps, and the trunk reached the engine pins
in 273 to 288 ps against 200 ps, within 2 ps of each other. The trunk cannot reach 200 ps on this die: the
farthest engine pin is 450 um from the clock pin, and a repeated line costs about 0.45 ps per um. The flat
figures of both levels are in the run records.

Routed, the trunk came out faster than the clock-tree stage's M5 estimate and uneven: the engine pins at 199.5
to 231.3 ps flat at aged SS and the register groups' means at 529 to 603 ps (run *cluster signoff 3*). The ECO
stage now balances it on the routed extraction (``flow/eco_ldpc_cluster.tcl``): buffers of the early lines take
slower flavours of the same cell, one swap at a time, the engine lines up to the latest engine pin and the early
register lines up to the mean of the top's registers. Flat, the engine pins then lie within 2.7 ps of each other
at 229 to 232 ps (run *cluster route 5*), still over the trunk's 200 ps. The setup repair after it times the paths
into the engines with 50 ps more uncertainty at their clock pins: the engines' Liberty views leave out the
derates on the engine's own clock tree and input paths, and flat timing had read one such path 50.9 ps worse
than the top did with the views.

Timing uses the kit's SS, TT and FF corners with 5% OCV. A grade script, read by every SDC, adds the 4% aging
derate at SS, sets the maximum transition to 90 ps on data nets and 60 ps on clock nets, and the flow applies the
clock layer rules. The SRAM views are typical only, so they get 10% and then the aging derate, and every figure
that rests on them is an estimate. Hold is checked at fresh FF and at aged SS.

Power and IR drop
-----------------

=================================================== =============================
figure                                              value
=================================================== =============================
macros of one engine, 10 x 4 mW + 2 x 2 mW          44 mW, about 1.8 W/mm2
logic of one engine (estimate)                      30 mW
one engine                                          about 75 mW
cluster, eight engines and the top                  about 0.6 W
static IR drop inside the engine                    0.5% (3.2 mV at 0.63 V)
static IR drop at the top                           1.5% (9.5 mV at 0.63 V)
=================================================== =============================

The 2% limit is shared between the levels because their drops add. The engine grid uses M1 and M2 rails with M5
straps every 2.7 um and M6 straps every 5.4 um, and its power pins are the M6 straps. With M5 straps every 5.4 um
the first routed engine dropped 0.95% (run *engine signoff 1*), most of it in the rails and via stacks between
the straps. The top adds an M8 and M9 mesh with straps at least 1.6 um
wide that drops through M7 to those pins. At this power density the top meets its share only when it is fed from
the bump array over the block with each rail's bumps 40 um apart and each feed point spread over its bump's
16 um pad on M9 (design review finding R3). The integration notes give this as a requirement on the package.

Measured, the engine draws 107 mW on the workload (run *engine signoff 2*), and sign-off's IR run of the top
counted 0.865 W in all. The top then dropped 2.42% on VDD and 2.82% on VSS, all of it at the engines (run
*cluster signoff 2*). Sign-off's solver draws each engine strap's current at the one point nearest the engine's
centre; with that strap segment taken off (``scripts/ir_blocks.py``), the grid at the engines' vias reads up to
1.19% on VDD and 1.56% on VSS, over the top's 1.5% at two engines, and with the engine's own 0.30% at most
1.87%, within the 2% that the levels share. At about 3 W/mm2 over the engines the top's M7 to M9 grid needs
more metal, or more bumps, than planned.

The top's grid above M6 is therefore denser over the engines than first planned (first laid by a grid stage
on the routed top, run *cluster route 6*, and built by the pdn stage since run *cluster grid 2*): a macro grid of M7 rails every 1.35 um over each engine, alternating VSS and VDD with the engine's
centre midway between two, so that the strap node where sign-off draws the engine's current lies 0.675 um from
a rail of its net; and the M8/M9 mesh at the kit's widest strap, 2.0 um, with the deck's 1.0 um between long
edges, a rail every 3 um. The bump map is unchanged. Estimated first on the bare grid (run *cluster grid 1*:
1.06% and 1.28%), the top then dropped 1.05% on VDD and 1.28% on VSS in sign-off (run *cluster signoff 4*), and
with the engine's own 0.30% at most 1.31% by the project's estimate, within the 2% that the levels share.

Scan
----

Every flip-flop is on a scan chain. A chain holds one clock domain and at most about 1,000 flip-flops, and never
ends on a synchronizer's first stage. An engine has about 9,100 flip-flops after the scan swap, so it has ten
chains of about 910. The top has about 2,400 ``dec_clk`` flip-flops in three chains and one ``fab_clk`` chain, 84
chains in all. The flow swaps flip-flops for scan flip-flops and stitches the chains by location,
because the kit's scan flip-flop has only an inverted output and the stock scan commands fail on this kit. Shift
runs at 100 MHz on both clocks, and ``scan_en`` also opens every clock gate.

Verification
------------

The reference model in ``model/`` is Python with NumPy. It builds the code and its encoder, decodes exactly as in
the algorithm above, and writes the test vectors into ``tests/cases/``.

=============================================== ==============================================================
command                                         result
=============================================== ==============================================================
``python3 -m model rank``                       rank of H, the determinant and the 4-cycle counts
``python3 -m model package``                    ``rtl/ldpc_code_pkg.sv``
``python3 -m model vectors``                    the files in ``tests/cases/``
``python3 -m model decode --case N --cap C``    one codeword's result and counts
``python3 -m model trace --case N``             every new message and posterior word of one decode, in layer,
                                                row and edge order, in ``build/model/``
``python3 -m pytest tests/test_model.py``       the model's own tests
=============================================== ==============================================================

A trace line gives the iteration, layer, row, edge (1 to 36), symbol, the new message word and the new posterior
word, in the formats of the algorithm. The RTL is compared with it when a result beat differs.

The vectors are 31 words. Six are clean codewords and converge in one iteration, eight are noisy and converge in
two, seven are heavy and converge in three to five (not at cap 2), and three are the case of finding R8, in which
eight symbols have a wrong best entry that is as confident as the channel was about the right one. The last seven
are words that each fail exactly one check and never converge at any cap, so they are sent only at caps 0 to 2.
The failing checks of the last three lie in layer 0 row 8, layer 2 row 4 and layer 1 row 22, so that each layer's
syndrome term is seen to decide the status. The
expected beats and status are given at caps 15, 2 and 1.

The self-checking top-level testbench in ``tb/`` is written from this specification and the interface
specification by an engineer other than the RTL's author. Its runs are:

======================= =====================================================================================
run                     what it checks
======================= =====================================================================================
``workload``            streams of codewords that converge in one and in two iterations, with all eight
                        engines busy, against the stream rates above (at most 2% over), every beat against
                        the model, ``FIGURE iteration_cycles`` (worst cycles between iteration starts) and
                        stall cycles, activity for power
``converge``            decodes that converge, beats and status against the model
``cap``                 decodes that reach the cap at cap 2
``framing``             short and long codewords, framing status, and realignment at the next ``llr_last``
``backpressure``        ``out_ready`` held low and toggled while engines finish, and the round-robin turn
                        from engine 7 to engine 0 with only those two enabled
``registers``           every register, back-to-back setting writes, unmapped addresses
``dec_reset_load``      ``dec_rst_n`` alone while a codeword loads
``dec_reset_decode``    ``dec_rst_n`` alone while engines decode
``dec_reset_unload``    ``dec_rst_n`` alone while results leave, also for one cycle with a second result
                        waiting and ending inside ``fab_rst_n``
``fab_reset``           ``fab_rst_n`` alone in mid-traffic, a transfer in its first cycle after release
``settings``            settings written an even and an odd number of times, then each reset alone, and
                        ``llr_ready`` after a ``dec_rst_n`` that ends near a setting write
``short_codeword``      one symbol with ``llr_last`` right after a ``dec_rst_n`` in mid-load
======================= =====================================================================================

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for the engine and the top. The project's
own scripts cover a scan shift simulation through every chain, a short four-state simulation in Icarus in which
no control output is unknown after reset, flat timing across the hierarchy with the clock budgets above, the clock
layer share, utilization, and the floorplan and scan targets.

Size
----

The plan estimated 27,000 placed cells per engine and 12,000 at the top, 228,000 in all. The first synthesis
at full size gave twice that, and the estimate is corrected here rather than the design cut to meet it.

========================================== ================= ================= =================
figure                                     engine            top               cluster
========================================== ================= ================= =================
first synthesis, cells (flip-flops)        56,284 (8,709)    9,961 (2,595)     460,233
synthesis of the placed RTL                49,152 (7,853)    10,129 (2,595)    403,345
placed cells, taps left out                57,902            not final         about 475,000
standard-cell area at synthesis            6,794 um2         1,400 um2
========================================== ================= ================= =================

The engine figures come from the runs *engine place 3* and *engine place 4*, and the top's from
*cluster place 2* (run records in ``runs/``). Four things make up most of the difference. Every macro pin is
registered next to its macro, which is about 2,900 flip-flops in an engine. The four min-max arrays at four
entries a cycle compare all 16 pairs of every output in two registered stages, about 4,300 cells each. The
variable-node unit forms two 16-entry 9-bit differences and their minima a cycle. And ASAP7 maps an 8-bit
compare-and-select to more, smaller cells than the plan assumed.

ENTRIES_PER_CYCLE stays at 4. Two cannot meet the iteration cap (26,112 array cycles), and eight would double
the arrays while the iteration time has no need of it (13,869 cycles against 15,000). The engine core grew
from the planned 130 x 197 um to 144.8 x 219.2 um, at the same ratio of width to height, and the die grew with
it, as the floorplan section gives.
