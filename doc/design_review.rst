========================
OKARA-EQ design review
========================

The plan was reviewed before design work by working concrete cases through it,
and a second review covered the changes to the architecture that followed.
Rows R1 to R10 come from the design review and rows S1 to S5 from the second
review. Each row gives the failing case, its severity, the fix now in
*OKARA-EQ specification* or *OKARA-EQ interface*, and the test or run that
covers it. Names of the form test=NAME are runs of the top-level testbench,
and tb/unit names are unit testbenches. A run that does not exist yet is
marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With an 8-bit residual the branch metric reaches 2 x 128^2 = 32,768,
       so candidates of one step can lie 3 x 32,768 apart. Two candidates
       36,929 apart compare as -28,607 in 16-bit modulo arithmetic, and the
       worse one wins. No metric value can exclude a candidate either, since
       0x0200 against a forced 0xFFFF reads as larger.
     - high
     - The squared magnitude is shifted right by 2 and saturated to 13 bits,
       which keeps candidates within 3 x 8,191, below 2^15. A valid flag per
       state and candidate excludes invalid ones in every compare.
     - tb/unit/trellis_tb with saturated residuals on every lane in 8PSK
       and GMSK against the model, test=saturate, test=gmsk
   * - R2
     - Odd 8PSK points need h exp(j pi/4), whose components are sums of
       hI and hQ. Scaling h by 1/sqrt 2 with swap and negation gives axis
       points only. With h0 = 1000, point 1 needs 707 + j707 and gets 707
       or j707.
     - high
     - The channel table holds h exp(j pi/4), computed once a burst, and
       odd points are its rotations.
     - tb/unit/channel_table_tb against the model for the rotated taps,
       tb/unit/trellis_tb, test=workload with data on every point
   * - R3
     - A backward window mirrored from the forward one makes its first
       sample use r(53) to r(60), which hold none of the training symbols
       a(61) to a(66) of its start state. Its last step reads r(-1), which
       is never written, so unknown values reach every left-half LLR.
     - high
     - The backward window is offset by the channel memory, the left half
       stores samples 0 to 66, and r(-1) reads as zero.
     - test=workload and test=mixed against the model with a non-trivial
       channel in both directions, test=workload in four-state simulation,
       which fails on an unknown egress bit
   * - R4
     - The 1-bit side cannot name the GMSK competitor. For decision 0 the
       only valid competitor is point 4, while the neighbours 1 and 7 are
       outside the alphabet, so all 116 GMSK LLRs saturate. In 8PSK the
       third Gray bit is never updated at its own position.
     - high
     - GMSK takes the opposite point as competitor. The third 8PSK bit takes
       its reliability from later competitors in the window, capped by
       ``rel_cap``, and the specification states the approximation.
     - test=gmsk with LLR magnitudes checked against the model,
       tb/unit/traceback_tb, test=workload with noise checking every bit
       position
   * - R5
     - At one burst every 1,200 cycles the next header arrives near cycle
       1,201, with the engine at step 50. Steps 51 to 60 then run on the
       next burst's taps, and the merge scales with the next noise scale.
     - high
     - Each engine has an active and a shadow header set. Burst type and
       noise scale travel with the survivor buffer and the LLR store.
     - test=mixed with a different channel, type and noise scale in every
       burst, checked burst by burst
   * - R6
     - The forward engine can overtake a paused ingress. With ``in_valid``
       low for 200 cycles after sample 100, sample 101 is stored near cycle
       428 but read near cycle 348, from the previous burst. A burst cut
       short by ``in_first`` is read past its end.
     - high
     - An engine waits until the samples of a step are stored. An early
       ``in_first`` aborts the burst, which is counted and never sent, and a
       burst is sent only once complete.
     - test=mixed with random and long ``in_valid`` gaps in the right half,
       test=truncated with ``BURSTS_ABORTED`` read over the ring
   * - R7
     - An 8.0 ns stage leaves nothing for revision B. With the scan flop at
       ss (clock-to-output 0.81 ns, setup 0.48 ns) a stage needs
       1.05 x (0.81 + 8.0) + 0.48 + 0.3 = 10.03 ns, 0.42 ns over 9.615 ns.
       A tournament compare-select alone takes about 10 ns.
     - high
     - 7.5 ns a stage at ss once placed, an all-pairs compare-select, one
       carry-save tree for the squares and the metric add, and a 0.4 ns
       setup margin in revision A's repair.
     - placed timing per stage at the slow corner, and revision B's ECO
       round 1, which met 9.615 ns at sign-off with 11 cells resized on the
       first base and with none changed on the sixth to ninth bases
       (+0.706 ns on the ninth; ``runs/revb_round1.rst``); on the ninth base
       every listed stage holds revision B's 0.485 ns budget at placement,
       the traceback with the least margin (0.140 ns), and the placed
       design meets 10 ns with +0.310 ns (``runs/placed_timing.rst``, ninth
       base)
   * - R8
     - A latency taken from a back-to-back run includes the wait for the
       previous burst, about 2,223 cycles against 1,400, while the limit
       holds without contention.
     - medium
     - ``latency_cycles`` comes from a paced run and
       ``burst_interval_cycles`` from the sustained run.
     - test=paced, test=workload
   * - R9
     - A reset of one domain leaves the other out of step. A ring reset
       after three bytes of a frame shifts every later frame by four bytes
       at the next node. A core reset 1 ns after the core raises acknowledge
       leaves the outcome to whether the ring's synchronizer caught it.
     - medium
     - Frames end with an idle cycle, the node restarts its byte count on
       idle and drops frames of the wrong length. Either reset clears the
       handshake in both domains, the ring resends the configuration after
       either reset, and each reset lasts at least 100 ns.
     - test=reset_core, test=reset_ring and test=reset_both, mid-frame and
       mid-handshake, at the minimum length, with an access in the first
       cycle after each reset, and test=ring
   * - R10
     - Both SRAM macros have pins on all four sides in every orientation, so
       no macro can sit flush with a core edge, and a 2 x 2 group east of the
       trellis turns its data buses (top and bottom) away from it.
     - medium
     - Every macro has a channel on every side, an edge channel carries
       routing only under a placement blockage, and each macro faces its
       most used bus toward its logic. The 13 macros fit with 60 um
       channels, and the LLR store has 90 um on its west, north and south
       sides, where its buses turn.
     - floorplan check in CI, and the congestion map of the global route
       (``make congestion-image``, ``doc/congestion.png``). On the second
       base no gcell edge at the LLR store is over capacity. On the fourth
       base, whose compare-select networks are placed with room, no edge is
       over capacity after the full route or after the last update before
       detailed routing (``make grt-overflow``, in CI). The fifth and sixth
       bases left single edges one track over in the trellis regions, each in
       a met4 strap's gcell column; with half as many met4 straps the seventh
       base leaves none (``runs/route_global_congestion.rst``, run 30), and
       with single-cut via stacks down to the rails the eighth and ninth
       bases leave none (run 31 and the ninth base's record run)
   * - S1
     - At usual channel gains the metric difference between the survivor and
       its neighbour is in the hundreds, so the 4-bit difference saturates
       at 15 for almost every symbol and the LLRs carry no reliability.
     - high
     - A shift dshift, set once a burst and direction from the energy of
       h0, scales the differences in the trellis, and the merge shifts the
       LLR magnitudes back.
     - tb/unit/trellis_tb, test=saturate, test=workload with LLR magnitudes
       checked against the model, and the model test
       ``test_reliability_spread``: 30% of 8PSK reliabilities stay below 15
       with the shift, and 9 of 1,392 without it
   * - S2
     - A core reset during egress cuts a burst, and a decoder that counts
       beats up to ``out_last`` joins its first part to the next burst.
     - medium
     - ``out_first`` marks beat 0 of every burst, and the receiver discards
       any unfinished burst when it sees ``out_first``.
     - test=reset_core: a core reset after every egress beat of one burst,
       with the egress monitor never cleared, and ``out_first`` required
       after each cut
   * - S3
     - ``CONTROL.llr_shift`` could change while a burst was in the merge, so
       one burst's LLRs were scaled with two different shifts.
     - medium
     - Each burst takes ``llr_shift`` and ``rel_cap`` when its ``in_first``
       beat is transferred and keeps them to its last LLR.
     - test=mixed with a new ``CONTROL`` value for every burst, each burst
       checked against its own
   * - S4
     - The egress registers sit at the end of the clock tree. Their clock
       latency adds to the 4.8 ns output delay, and once the tree is frozen
       with revision A it cannot be recovered at 9.615 ns.
     - medium
     - Port budgets count from the mean clock arrival at the port registers,
       the egress registers are on a short branch, and revision A checks
       ``out_*`` timing at 9.615 ns after the clock tree is built.
     - sign-off clocks check (fifth run), ``out_*`` timing at 9.615 ns
       after the clock tree (``make out-budget-b``, +0.855 ns setup), and
       revision B's whole sign-off run. The ninth base keeps the egress registers at 3.99 to
       4.04 ns of latency at the slow corner, their mean 0.07 ns after the clock's, with no clock
       buffer ahead of the merge gate, and meets ``out_*`` at 9.615 ns with +0.703 ns setup
   * - S5
     - With ``out_ready`` registered the egress sees a stop one cycle late,
       so it either drops a beat that the receiver did not take or has to
       repeat one, which breaks the valid and ready rule.
     - high
     - ``out_ready`` is not registered and drives the load enable of the
       egress registers directly.
     - test=backpressure with random ``out_ready``, including single-cycle
       changes, checking that no beat is lost or repeated

The review found these figures sound: the 25-beat header and 181-beat burst,
44 and 15 egress beats, 19 and 35 cycles a step, 488 of 512 survivor words,
140 of 256 LLR store words, 1,185 and 2,161 busy cycles a burst, the SRAM read
path, the SRAM powers of 6 and 4 mW, the 3.33 mm by 2.38 mm outline and the
port budgets.
