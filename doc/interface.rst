LDPC decoder cluster: interface specification
==============================================

Seen from outside, the cluster takes codewords on a 96-bit valid/ready port, returns corrected symbols on a
64-bit valid/ready port, and is controlled over AHB-Lite. The LLR and output ports and the decoders run on
``dec_clk``. The AHB-Lite slave and ``irq`` run on ``fab_clk``, which is asynchronous to ``dec_clk``. Each
domain has its own synchronous, active-low reset. In functional mode, ``dec_clk`` runs at 1.0 GHz and ``fab_clk``
at 400 MHz; other frequencies are not supported. The algorithm and the meaning of a result are given in the
design specification, and the expected results of the test vectors come from the reference model.

This document also specifies the engine's ports, since the engine is a hardened partition with its own timing
model.

Top-level ports
---------------

=================== ===== ====== =====================================================================================
port                dir   width  meaning
=================== ===== ====== =====================================================================================
``dec_clk``         in    1      decoder clock
``dec_rst_n``       in    1      decoder reset, active low, synchronous to ``dec_clk``
``fab_clk``         in    1      fabric clock for AHB-Lite and ``irq``
``fab_rst_n``       in    1      AHB-Lite bus reset, active low, synchronous to ``fab_clk``
``llr_valid``       in    1      a symbol is offered
``llr_ready``       out   1      the cluster takes the symbol on an edge where both are high
``llr_data``        in    96     16 entries of 6 bits, entry a (for symbol value a) at bits [6a+5:6a]
``llr_tag``         in    8      codeword tag, sampled with the first symbol
``llr_last``        in    1      last symbol of the codeword
``out_valid``       out   1      a result beat is offered
``out_ready``       in    1      the receiver takes the beat on an edge where both are high
``out_data``        out   64     16 hard-decision symbols, symbol 16 x beat + j at bits [4j+3:4j]
``out_tag``         out   8      the codeword's tag, on every beat
``out_status``      out   8      {converged, framing_error, iterations[5:0]}, on every beat
``out_last``        out   1      high on beat 71, the last of a result, and low whenever ``out_valid`` is low
``ahb_hsel``        in    1      slave select
``ahb_hwrite``      in    1      write transfer
``ahb_hready``      in    1      the previous transfer on the bus has ended
``ahb_htrans``      in    2      transfer type; bit 1 high (NONSEQ or SEQ) starts a transfer
``ahb_haddr``       in    8      byte address
``ahb_hwdata``      in    32     write data, in the data phase
``ahb_hrdata``      out   32     read data, in the data phase
``ahb_hreadyout``   out   1      the data phase ends on this edge
``ahb_hresp``       out   1      ERROR when high
``irq``             out   1      interrupt, active high, from a ``fab_clk`` register
``scan_en``         in    1      scan shift enable, also the clock gates' test enable
``scan_in``         in    84     chain inputs: [10n+9:10n] engine n, [82:80] top ``dec_clk`` chains, [83] the
                                 ``fab_clk`` chain
``scan_out``        out   84     chain outputs, numbered as ``scan_in``
=================== ===== ====== =====================================================================================

The AHB-Lite port has no HSIZE, HBURST, HPROT or HMASTLOCK. Every access is a 32-bit word access, and a burst is
served as a sequence of single transfers. In functional mode ``scan_en`` is low.

Decoding a codeword
-------------------

A codeword is a sequence of symbols on the LLR port, in symbol order, ending with the one on which ``llr_last`` is
high. ``llr_tag`` is sampled with the first symbol. The source may leave gaps between symbols and keeps a symbol's
signals stable until it is taken. Every input vector must have its smallest entry at 0, as the channel's
likelihoods are relative to the most likely value. For other input the result is not specified.

``llr_ready`` is low at the first symbol of a codeword while no engine is free, and rises when one becomes free,
within 2 + p ``dec_clk`` cycles of engine n's ``stat_idle`` rising, where p is n div 2 (at most five cycles).
Once the first symbol has been taken, ``llr_ready`` stays high up to and including the codeword's last symbol,
unless ``dec_rst_n`` intervenes. The cluster sends each codeword whole to the lowest-numbered engine that is
enabled and free. An engine counts as free from power-up and again once the collector has taken the last beat of
its previous result and the engine has reported idle.

A codeword of exactly 1,152 symbols is decoded. A codeword that ends at any other length gives a framing error.
Symbols after the 1,152nd are dropped up to ``llr_last``, so the stream realigns at the next ``llr_last`` in every
case.

Results
-------

Each codeword gives one result of 72 beats on the output port, with its tag and status on every beat. The beats
of one result leave in order and are never interleaved with another result's beats. ``out_valid`` may fall
between beats. While ``out_valid`` is high and ``out_ready`` low, all ``out_*`` outputs hold their values.
Finished engines are served in round-robin order, starting after the engine served last, so results can leave in
a different order than their codewords arrived. The tag tells them apart.

=============================== ==================== ============================================================
outcome                         ``out_status``       ``out_data``
=============================== ==================== ============================================================
converged after n iterations    {1, 0, n}            the decoded codeword
not converged at the cap        {0, 0, cap}          the hard decisions after the last iteration
framing error                   {0, 1, 0}            all zero
=============================== ==================== ============================================================

A cap of 0 runs one iteration, so its status shows 1. The cap used is the one that the cluster held when the
codeword's first symbol was taken.

Registers
---------

The registers are 32-bit words on AHB-Lite, at byte addresses in ``fab_clk``'s domain. Bits not listed read as
zero and ignore writes.

======= =============== ======== ============================================================ ============
address name            access   fields                                                       reset
======= =============== ======== ============================================================ ============
0x00    CTRL            RW       [0] cluster enable, [15:8] engine enables                    0x0000FF01
0x04    ITER_CAP        RW       [5:0] iteration cap                                          0x0000000F
0x08    STATUS          RO       [7:0] engine n holds a codeword, synchronized to ``fab_clk`` 0x00000000
0x0C    CW_COUNT        RO       results produced (done events), 32 bits, wraps               0x00000000
0x10    FAIL_COUNT      RO       results not converged or with a framing error (fail          0x00000000
                                 events), 32 bits, wraps
0x14    IRQ_STATUS      RW1C     [0] a result was produced, [1] a decode failed               0x00000000
0x18    IRQ_ENABLE      RW       [1:0] enables for the IRQ_STATUS bits                        0x00000000
0x1C    STALL_COUNT     RO       cycles in which an engine's row schedule was held, summed    0x00000000
                                 over the engines since ``dec_rst_n``, 32 bits, wraps
======= =============== ======== ============================================================ ============

An engine is enabled when both the cluster enable and its own enable are set. Clearing an enable stops new
codewords from going to that engine. A codeword it already holds is finished and its result leaves as usual. With
no engine enabled, ``llr_ready`` stays low at the next first symbol.

STATUS bit n is set from the cycle in which engine n is sent a first symbol until the collector has taken its last
beat and the engine is idle again, seen through a two-flop synchronizer. Beats of that result may still wait in the
collector's buffers. STALL_COUNT is copied from ``dec_clk`` every 32
``dec_clk`` cycles, so it lags the engines by up to about 50 ns.

A done event is counted for every result, framing errors included, when the engine's decode ends. A fail event
is counted with it when the result is not converged or has a framing error. Events of several engines in one
cycle are all counted. A done or fail event shows in CW_COUNT, FAIL_COUNT and IRQ_STATUS within five ``fab_clk``
cycles of the engine's ``stat_done`` pulse. A done event changes CW_COUNT and IRQ_STATUS[0] at the same ``fab_clk``
edge, and a fail event changes FAIL_COUNT and IRQ_STATUS[1] at the same edge. The two events of one result cross on
separate synchronizers, so the fail event may show one ``fab_clk`` edge after its done event. ``irq`` is the OR of IRQ_STATUS AND IRQ_ENABLE, registered, so it
follows those registers one ``fab_clk`` cycle later.

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

A transfer starts on a ``fab_clk`` edge at which ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
IDLE and BUSY transfers get OKAY without wait states and change nothing.

* Addresses 0x00 to 0x1C that are multiples of four are mapped. Any other address in 0x00 to 0xFF gets the
  two-cycle ERROR response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high), and a write to it
  changes nothing.
* A read returns the register's value at the end of its address phase, including a write whose data phase ends in
  that same cycle, so a read right behind a write returns the written value. Reads never wait.
* A write to a read-only register gets OKAY and changes nothing. A write to IRQ_STATUS clears the bits written as
  one.
* CTRL and ITER_CAP are settings. The data phases of two setting writes end at least four ``fab_clk`` cycles
  apart, and the second is held with wait states as needed, because a setting takes three of those cycles to
  cross to ``dec_clk`` (see Settings crossing below). Writes to the other registers never wait.

Resets
------

Each reset acts on its own domain. No port takes a transfer while the logic behind it is in reset, and reset
overrides every rule that keeps a ready high.

``dec_rst_n`` is registered at its pin and again next to each top unit and each engine port, and every engine
registers its copy once more. We chose the extra stages so that each copy drives a local load within one cycle. The
top units' copies are held one edge longer, so the top and the engines run from the same edge.
Below, E0 is the first ``dec_clk`` edge that samples ``dec_rst_n`` low and R0 the first that samples it high
again, and E2 is the second edge after E0.

==================================================== ====================================================
event                                                ``dec_clk`` edge
==================================================== ====================================================
``llr_ready`` low                                    in every cycle in which ``dec_rst_n`` is low
top units (dispatch, collector, settings copy, stall
count) take their reset values                       E2, and every edge until R2
engines take their reset values                      E3, and every edge until R2
top units and engines run                            from R3
``llr_ready`` may rise                               after R3, and does by R8 when an engine is enabled, unless a
                                                     setting write's qualifier is low at an edge from R0 to R4;
                                                     ``llr_ready`` then rises by R8 or by the sixth ``dec_clk`` edge
                                                     after the qualifier rises at W3, whichever is later
==================================================== ====================================================

``fab_rst_n`` resets ``ahb_regs`` directly. Its registers take their reset values at every ``fab_clk`` edge that
samples ``fab_rst_n`` low and run from the first edge that samples it high, so a transfer whose address phase is
in the first cycle after the reset is served. Below, F1 is the first ``fab_clk`` edge that samples ``fab_rst_n``
high again.

What each register shows after a reset of one domain alone:

==================== ================================================== ==================================================
register             ``fab_rst_n`` alone                                ``dec_rst_n`` alone
==================== ================================================== ==================================================
CTRL, ITER_CAP       reset values, and the ``dec_clk`` side as in       unchanged; the ``dec_clk`` copy returns to the
                     Settings crossing                                  reset values at E2 and copies the held word again
                                                                        after release, before ``llr_ready`` rises, so the
                                                                        engines use the values that AHB-Lite reads back
STATUS               zero during the reset and in reads whose address   falls to zero as the dispatcher's busy flags clear
                     phase ends by F1 + 1, then the busy flags again    at E2
CW_COUNT, FAIL_COUNT zero, then counting as in Events near              unchanged; every ``stat_done`` pulse is counted,
                     ``fab_rst_n``                                      including one just before the engines' reset at E3
                                                                        whose result is then cut off, and a dropped
                                                                        codeword gives no event
IRQ_STATUS           zero, then set by events as in Events near         unchanged, and no event comes from the reset
                     ``fab_rst_n``
IRQ_ENABLE           zero                                               unchanged
STALL_COUNT          zero until its next copy from ``dec_clk``, which   keeps its value until the first copy after
                     brings the running total                           release, about 16 ``dec_clk`` cycles after R0 plus
                                                                        two ``fab_clk`` cycles, which counts again from
                                                                        zero the stall cycles from R3 on
``irq``              low from the first edge of the reset, and never    unchanged
                     high before an event is counted after release
==================== ================================================== ==================================================

``dec_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

=================== ===========================================================================================
affects             outcome
=================== ===========================================================================================
LLR port            A codeword that was loading is abandoned. The source is not in this reset, so the rest of
                    that codeword arrives after release as a new codeword, which ends at its ``llr_last`` and gives
                    a framing-error result with the tag sampled on its first symbol after the reset.
engines             Every codeword loaded, decoding or waiting to leave is dropped, and its result never appears.
output port         ``out_valid`` is low from E2 until the next result. A result that was leaving is cut off,
                    and the beats already taken stay taken.
registers           As in the table above.
=================== ===========================================================================================

``fab_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

=================== ===========================================================================================
affects             outcome
=================== ===========================================================================================
AHB-Lite            During the reset ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY, ``ahb_hrdata`` is zero
                    and address phases are ignored. A transfer whose data phase is in wait states is dropped.
LLR and output      Traffic goes on. Decodes in flight end and their results leave as usual.
registers           As in the table above.
=================== ===========================================================================================

Settings crossing
~~~~~~~~~~~~~~~~~

The settings reach ``dec_clk`` as one held word with a qualifier. The qualifier falls at the edge that ends a
setting write's data phase (W0), the registers are captured at W1, the held word is loaded at W2 and the qualifier
rises at W3. The ``dec_clk`` side copies the word in every cycle in which it sees the qualifier high, which gives
the 20 ns of the setting row under Where requests meet.

A setting write whose data phase ends at an edge that samples ``fab_rst_n`` high always crosses, also when
``fab_rst_n`` is sampled low at W1, W2 or W3. The crossing finishes that write before it takes the reset, so the
qualifier rises at W3 and falls again at W4. A write whose data phase is in wait states when the reset comes, or
ends at an edge that samples ``fab_rst_n`` low, has no effect on either side.

Otherwise the qualifier falls at the first edge of the reset. It stays low during the reset and for the three edges
after it, and the ``dec_clk`` side keeps its last copy, which is the value of the last setting write that crossed
(or the reset values of an earlier reset). Then the reset values cross in the same steps as a write, with the
qualifier rising at F1 + 5, and a setting write in the first cycles after release is held with wait states until
they have. A setting write that ends at W4, the earliest edge that the spacing allows after a write that ended at
W0, is not held: it restarts the crossing, which carries the reset values of the other fields with it. A codeword whose first symbol is taken 20 ns or more after F1 uses the reset values, and one taken before
the copy uses the last copy.

For example, ITER_CAP is 2 and software writes 16, whose data phase ends at W0. ``fab_rst_n`` is sampled low from W2
for 100 ``fab_clk`` cycles. Codewords taken from W0 + 20 ns until the end of the reset use a cap of 16, those taken
20 ns or more after F1 use 15, and no codeword in between uses any value but 2, 16 or 15.

Events near ``fab_rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~

Each done or fail event crosses as a pulse of four ``dec_clk`` cycles, and the ``fab_clk`` side counts its rising
edge. The counters take events again from the edge F1 + 2. An event is counted once when the ``dec_clk`` edge that
samples its ``stat_done`` pulse comes after F1 - 1, the last edge that samples ``fab_rst_n`` low. It is not counted
when that edge comes more than two ``fab_clk`` cycles before F1 - 1, and in between it is counted once or not at
all. Neither reset alone starts a pulse, and ``dec_rst_n`` lets a pulse already running finish, so no count or
interrupt comes without a ``stat_done`` pulse.

Unknown start
~~~~~~~~~~~~~

In a four-state simulation from an unknown state, every register read value and ``irq`` are known once both resets
have been asserted, provided the last ``fab_clk`` edge that samples ``fab_rst_n`` low comes 8 ns or more after E0.
Either reset may be as short as one cycle of its clock. The 8 ns come from the engines, whose ``stat_done`` outputs
are known from E3, and the event pulses, which are known four cycles later.

Where requests meet
-------------------

The collector's round-robin order starts from engine 0. The first result that it takes after ``dec_rst_n``
comes from the lowest-numbered engine with a result waiting. After engine n it takes the next engine above n
that has a result waiting, and it goes on from engine 7 to engine 0. The choice is made at the edge after the last beat of
engine n's result enters the output port's buffer, and it sees each engine's ``out_valid`` as registered two cycles
earlier. By then engine n's ``out_valid`` shows low, so engine n is not chosen again, and a result that appears
after the choice waits for the following turn. With no result leaving, the first one
to appear is taken. For example, when engine 5 has just been
served and engines 1, 3 and 6 hold results, they leave in the order 6, 1, 3.

=================================================== ===============================================================
case                                                outcome
=================================================== ===============================================================
two engines finish in one cycle                     Both events are counted (CW_COUNT rises by two). Both results
                                                    leave, one after the other, in round-robin order.
a setting is written as a decode starts             A codeword whose first symbol is taken before the write's
                                                    data phase ends uses the old value, and one taken 20 ns or
                                                    more after it uses the new value, also when ``fab_rst_n``
                                                    follows the write (see Settings crossing). In between either
                                                    is used. The settings are copied as one word, so a codeword
                                                    never mixes old and new fields.
several engines are free at a first symbol          The lowest-numbered enabled one gets the codeword.
``out_ready`` low while engines finish              Each finished engine keeps its result, and its events are
                                                    counted when its decode ends. Those engines stay busy, so
                                                    ``llr_ready`` falls at the next first symbol once no engine is
                                                    free. When ``out_ready`` returns, the results leave in
                                                    round-robin order and none is lost.
back-to-back AHB-Lite writes                        Each write takes effect in order. Setting writes are spaced by
                                                    wait states as above, other writes complete without waits.
write to IRQ_STATUS as an event arrives             The event wins, so its bit stays set. Other bits written as
                                                    one are cleared.
read of a counter as an event arrives               The read returns the count including that event.
decode ends during ``fab_rst_n``                    The result leaves as usual. Its event is not counted and raises
                                                    no interrupt, unless its ``stat_done`` pulse comes in the last
                                                    two ``fab_clk`` cycles of the reset, when it may be counted
                                                    once after release (see Events near ``fab_rst_n``).
decode ends during ``dec_rst_n``                    As in the ``dec_rst_n`` table: the result is dropped, and its
                                                    event was counted only if ``stat_done`` came before E3.
enable cleared while its engine loads               The codeword finishes loading and decoding, and its result
                                                    leaves. No new codeword goes to that engine.
one symbol with ``llr_last``, right after a         A framing-error result with that symbol's tag. The engine that
``dec_rst_n`` in mid-load                           took it is not chosen again until that result has left.
``dec_rst_n`` ends while ``fab_rst_n`` is low       The ``dec_clk`` copy of the settings holds its reset values
                                                    and there is no word to copy, so ``llr_ready`` stays low until
                                                    the reset values have crossed after ``fab_rst_n`` ends. The
                                                    next codeword uses them. The one exception is a setting write
                                                    that was still crossing when ``fab_rst_n`` came: if
                                                    ``dec_rst_n`` has ended when its qualifier rises, the
                                                    ``dec_clk`` side copies it and ``llr_ready`` may rise.
=================================================== ===============================================================

Engine ports
------------

All of the engine's signal pins are on its north edge. Every port is registered inside the engine, driven by a flop
or feeding only flops after at most a gate or two.

=================== ===== ====== =====================================================================================
port                dir   width  meaning
=================== ===== ====== =====================================================================================
``dec_clk``         in    1      decoder clock
``dec_rst_n``       in    1      reset copy from the top, active low, registered once more inside
``llr_valid``       in    1      a symbol is present; there is no ready
``llr_data``        in    96     as at the top
``llr_tag``         in    8      codeword tag, taken with the first symbol
``llr_last``        in    1      last symbol of the codeword
``out_valid``       out   1      a result beat is present, held until taken
``out_ready``       in    1      the top takes the beat on an edge where both are high
``out_data``        out   64     as at the top, beats 0 to 71
``out_tag``         out   8      the codeword's tag, on every beat
``out_status``      out   8      as at the top, on every beat
``out_last``        out   1      high on beat 71, defined only while ``out_valid`` is high
``cfg_iter_cap``    in    6      iteration cap, sampled with the first symbol
``cfg_enable``      in    1      while low and the engine is idle, the engine's clock gate is closed
``stat_idle``       out   1      no codeword loaded, decoding or unloading
``stat_done``       out   1      one-cycle pulse when a decode ends; the first ``out_valid`` follows 22 cycles
                                 later, or 1 cycle later for a framing-error result
``stat_fail``       out   1      one-cycle pulse with ``stat_done`` when the result is not converged or has a
                                 framing error
``stat_stall``      out   1      high in each cycle in which the row schedule is held: the drain of 15 cycles
                                 at the end of every iteration, and any layer-change hold (none with this code)
``scan_en``         in    1      scan enable and the clock gates' test enable
``scan_in``         in    10     chain inputs, unused in RTL; the flow stitches the chains
``scan_out``        out   10     chain outputs, tied low in RTL; the flow stitches the chains
=================== ===== ====== =====================================================================================

An idle engine leaves idle on its first symbol and takes ``llr_tag`` and ``cfg_iter_cap`` with it. ``stat_idle``
falls at the edge after the one that takes the first symbol. It counts the
symbols from that one, stores symbols 0 to 1,151 and drops later ones up to ``llr_last``. When ``llr_last`` comes
on symbol 1,151 the decode runs. On any other symbol the engine skips the decode and gives the framing-error
result, with ``stat_done`` 4 to 10 cycles after the edge that takes ``llr_last``. Either way ``stat_done`` pulses, with ``stat_fail`` unless the decode converged, and then the 72 beats
are offered in order. The engine returns to idle once ``out_last`` has been taken, and ``stat_idle`` rises at the edge after the
one that takes it.

The top sends symbols only to an engine that it has chosen and only while that engine is loading, and it keeps
``cfg_enable`` high for an engine from before its first symbol until the engine is idle again. The engine ignores
``llr_valid`` while it decodes or unloads. ``cfg_iter_cap`` is not looked at after the first symbol.

The engine's registers take their reset values at every ``dec_clk`` edge after the first one that samples its
``dec_rst_n`` low, up to and including the first edge that samples it high, and run from the second edge that
samples it high.
In reset ``out_valid``, ``stat_done``, ``stat_fail`` and ``stat_stall`` are low and ``stat_idle`` is high, and the
engine drops whatever codeword it held.
