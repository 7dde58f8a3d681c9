==============================
OKARA-EQ integration notes
==============================

``okara_eq`` is a hardened block of one flat level in sky130hd, 3396.12 um by
2425.80 um, with 13 SRAM macros inside it. The chip carries two instances.
Each instance equalizes its own share of the carriers, so the chip's 48 or 24
carriers per instance (at 32 or 16 lanes) add up. The two instances share no
signal, and each has its own ingress from the front end, its own egress to the
channel decoder and its own node on the register ring. Both revisions are
delivered. Revision A runs ``core_clk`` at 10 ns and revision B at 9.615 ns.

Every figure below names the folder of the run that made it. Figures of
revision A come from the base layout's hand-off in ``build/handoff/a``, made by
``make handoff`` from ``build/flow/final/final.odb``.


Hand-off views
==============

``make handoff`` writes revision A into ``build/handoff/a``. ``make handoff
REVISION=b`` writes revision B into ``build/handoff/b`` from the last ECO
round's folder, which ``ECO_B_FINAL_DIR`` names. Both use the same recipe. The
SPEF of each corner is extracted from the revision's final DEF as sign-off
extracts it, and each timing model is written on that SPEF in a router session
of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``okara_eq.gds``
     - layout, merged with the kit's cell and SRAM layouts
   * - ``okara_eq.lef``
     - abstract, with the signal pins, the met5 supply pins and obstructions
   * - ``okara_eq.v``
     - netlist without supply pins or physical-only cells, the one proved
       equal to the RTL
   * - ``okara_eq_power.v``
     - netlist with supply pins, tap, fill and decap cells, for LVS
   * - ``okara_eq_slow.lib``, ``okara_eq_typical.lib``, ``okara_eq_fast.lib``
     - timing models at ss 100 C 1.60 V, tt 25 C 1.80 V and ff -40 C 1.95 V
   * - ``okara_eq_slow.spef``, ``okara_eq_typical.spef``, ``okara_eq_fast.spef``
     - parasitics from OpenROAD's extraction with the kit's maximum, nominal
       and minimum rules and the sign-off's cut resistances, the same as
       sign-off's own
   * - ``okara_eq_func.sdc``, ``okara_eq_shift.sdc``
     - resolved constraints of each mode at the revision's period, for every
       corner
   * - ``eco/``
     - revision B only: the ECO scripts that made it from revision A
   * - ``views_check.txt``
     - clock-to-output and insertion delay of each timing model

The timing models are written from constraints without the board driving
cells, because the model would otherwise count the driver into every arc from
an input, and with the clock source latency set to zero. Every model is
written with only its own corner loaded. The recipe then fails unless every
output's clock-to-output and each clock's insertion delay fall from the slow
model through the typical one to the fast one. In ``build/handoff/a`` of the
ninth base (record run at commit d03b543) the output arcs span 2.975 to
6.197 ns at ss, 1.636 to 3.430 ns at tt and 1.098 to 2.257 ns at ff. Every
corner's model uses the SRAMs' typical view (see `SRAM estimates`_). The
router's timer writes the models, and on the ninth base it reads the longest
output nets (``ring_out_data``) up to 34 ps slower than OpenROAD's at the slow
corner. Those arcs come out up to 34 ps late, which is pessimistic for setup
at the chip and optimistic for hold.

Each port budget of the constraints counts from the clock arrival at a
reference register near the mean of all registers. The resolved files are
written with all three corners' SPEF loaded and name the register nearest the
mean at all three, where sign-off takes the nearest at each corner. Port slacks
timed with the delivered files can therefore differ from sign-off's, by up to
11 ps on the seventh base, 4.9 ps on the eighth and 5.3 ps on the ninth. The
netlist ``okara_eq.v`` leaves out the antenna diodes (324 on the ninth base,
338 on the eighth), whose pins the SPEF names, so a timer reports those pins
as not found and leaves out their capacitance (up to 5 ps of slack on the
seventh base).

``make handoff-timing`` checks the views after the sign-off run of the same
layout (``make handoff-timing REVISION=b``, or ``make handoff-timing-b``, for
revision B). At each corner it compares every net of the SPEF with sign-off's,
times the netlist with the SPEF and ``okara_eq_func.sdc`` in OpenROAD, and
compares the worst 100 setup and hold endpoints with sign-off's timing. It then
times the netlist as the model is written and compares each model's
clock-to-output and insertion delay arcs with it.

=======================  ==================================================
Comparison               Tolerance
=======================  ==================================================
SPEF, each net           0.1% of capacitance and of resistance
endpoint slack           20 ps
clock-to-output arc      40 ps
insertion delay arc      5 ps
=======================  ==================================================

The slack tolerance is the flow's own bar against sign-off, and it holds the
two differences above. The clock-to-output tolerance holds the router's timer
on the ring outputs. Any file or report that is missing or not read fails the
check.

The sizes of revision A in ``build/handoff/a`` of the ninth base are:

==========================  ============
File                        Bytes
==========================  ============
``okara_eq.gds``            237,320,426
``okara_eq.lef``            74,027
``okara_eq.v``              31,417,672
``okara_eq_power.v``        91,977,678
``okara_eq_slow.lib``       324,561
``okara_eq_typical.lib``    366,341
``okara_eq_fast.lib``       379,118
``okara_eq_slow.spef``      208,594,787
``okara_eq_typical.spef``   206,094,228
``okara_eq_fast.spef``      204,019,052
``okara_eq_func.sdc``       67,951
``okara_eq_shift.sdc``      73,409
==========================  ============


Pins
====

Every signal pin is on the block's edge. The pins of ``build/handoff/a``
(``okara_eq.lef``) are placed as follows, with x and y the pin centres in um
from the block's lower left corner.

=======  ==============================================  ======  =====  ====================
Edge     Group                                           Layer   Pins   Position (um)
=======  ==============================================  ======  =====  ====================
west     ``in_valid``, ``in_first``, ``in_ready``         met3    3      y 1042.8 to 1056.4
west     ``in_data[47:0]``                                met3    48     y 1063.2 to 1382.8
east     ``out_valid``, ``out_first``, ``out_last``,      met3    4      y 1468.5 to 1490.9
         ``out_ready``
east     ``out_data[47:0]``                               met3    48     y 1498.4 to 1849.9
north    ``core_clk``, ``core_rst_n``, ``ring_clk``,      met2    4      x 2106.1 to 2129.6
         ``ring_rst_n``
north    ``ring_in_valid``, ``ring_in_data[7:0]``         met2    9      x 2137.4 to 2199.9
north    ``ring_out_valid``, ``ring_out_data[7:0]``       met2    9      x 2207.8 to 2270.3
south    ``scan_in[7:0]``, ``scan_out[7:0]``              met2    16     x 217.8 to 3177.9
south    ``scan_en``, ``test_mode``                       met2    2      x 1694.0 to 1702.2
=======  ==============================================  ======  =====  ====================

The met3 pins are 0.80 um by 0.30 um and the met2 pins 0.14 um by 0.49 um. Each
``scan_in[i]`` stands beside its ``scan_out[i]``. Port functions, directions
and transfers are given in *OKARA-EQ interface*, section Ports.


Clocks and resets
=================

=============  =====================  ==============================  ===========
Clock          Revision A             Revision B                      Shift mode
=============  =====================  ==============================  ===========
``core_clk``   10 ns                  9.615 ns                        50 ns
``ring_clk``   50 ns, asynchronous    50 ns, asynchronous             50 ns
=============  =====================  ==============================  ===========

Each domain has an active-low reset (``core_rst_n``, ``ring_rst_n``), asserted
asynchronously and released inside the block through a two-flop synchronizer
of its own domain. The handshake flops of both domains take either reset, the
other domain's through a synchronizer of their own clock. The held data of the
configuration and status handshakes change only at an edge that sends a
request, never while the sending half is in reset, and the receiving half takes
a request one stage after its synchronizer, so a reset of one domain never
loads the other domain's copy with a value that was not sent. Each
reset must be held low for at least 100 ns, two ``ring_clk`` periods, so that
every synchronizer and handshake flop of both domains sees a clock edge of its
own domain while in reset. The resets may be released in either order. In the
functional constraints each reset port is bounded to one core period. In
``shift`` the tester holds both resets released, and ``test_mode`` takes them
past the synchronizers.

The clock insertion delay inside the block is read from the timing models'
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs at zero input slew.
The chip's clock tree must deliver each clock to the block's pin early by this
much against the chip's own registers that exchange data with it.

================  ===============  ==================  ===============
Arc (ns)          ss (``slow``)    tt (``typical``)    ff (``fast``)
================  ===============  ==================  ===============
``core_clk`` min  3.014            1.715               1.166
``core_clk`` max  3.804            2.109               1.421
``ring_clk`` min  1.261            0.727               0.495
``ring_clk`` max  1.292            0.746               0.525
================  ===============  ==================  ===============

These are the figures of ``build/handoff/a/views_check.txt`` of the ninth
base (record run at commit d03b543). The views of revision B
(``build/handoff/b/views_check.txt``) give the same figures, because ECO round 1
changed no cell on the ninth base.


Supply and keep-out
===================

The supply pins are ``VPWR`` and ``VGND``, each 44 horizontal met5 straps
3.20 um wide, from x = 11.04 to 3384.68 um, at a pitch of 54.40 um in each net.
``VGND`` straps start at y = 36.48 um and ``VPWR`` straps at y = 63.68 um
(``build/handoff/a/okara_eq.lef``). The chip grid lands on these straps. The
block's own grid is on met1 rails, met4 vertical straps and the met5 straps,
and reaches every SRAM's met4 supply pins. The static drop limit of 3% a rail
is the specification's, and the block's share of it adds to the chip grid's.

The abstract obstructs the whole outline on li1 and met1 to met5, so the chip
can neither place cells nor route over the block. Signals reach the block only
at its edge pins, and supply only at its met5 straps. The chip's met5 straps
over the block must therefore coincide with the block's straps or stop at its
edge.


Scan and test
=============

The block contains 8 scan chains of mux-D flops, balanced to within one flop
and stitched by location, with a lockup latch where a chain changes clock. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. In ``shift``, ``scan_en``
and ``test_mode`` are 1 and both clocks run from the tester at 20 MHz. The
SRAMs are not in the chains. The scan shift simulation of the routed netlist in
the record run of the ninth base (commit d03b543, *Whole sign-off runs*)
flushed all 8 chains in 2,656 shift cycles. In functional operation
``scan_en`` and ``test_mode`` must be held at 0. The chip's test controller can
drive the 16 scan pins of both instances in parallel or chain them.

The ``func`` constraints take the setup checks from the scan inputs out with a
false path, because each scan input reaches only SCD pins, which the flops
ignore while ``scan_en`` is 0; hold from the scan inputs stays checked. In
``shift`` the scan inputs count from both clocks' mean arrival, and the chains'
first flops carry the hold delay that the ``ring_clk`` reference needs. In
``func`` the chip may let ``scan_in`` change at any time.


Register ring
=============

The ring runs on ``ring_clk`` and passes frames byte by byte from
``ring_in_data`` to ``ring_out_data``. A node answers frames that carry its
address and forwards every other frame unchanged, 9 cycles after the frame's
first byte. Frames, registers and timing are given in *OKARA-EQ interface*,
section Register ring.

The node address is the RTL parameter ``NODE_ADDRESS``, which is 0x10 in the
hardened netlist, so both instances have address 0x10. On one daisy chain the
first instance answers every frame to 0x10, and the second sees only answers,
which it forwards. The two instances must therefore sit on separate rings (or
separate segments with their own frame source) until a netlist with a second
address is built. No such netlist exists in this hand-off.


SRAM estimates
==============

The SRAM macros have a typical Liberty view only. Every model of the block
reads that view at every corner, with a 10% derate on the macros' delays, so
every slow- and fast-corner figure on an SRAM path is an estimate. This
includes the insertion delay of the SRAM clock pins, the SRAM read paths into
their wrappers' registers, and any arc of the timing models that passes an
SRAM. The macro power of 6 mW a 512x32 and 4 mW a 256x32 is an estimate as
well.


Revisions
=========

=================  ==============================  ==================================================
Item               Revision A                      Revision B
=================  ==============================  ==================================================
``core_clk``       10 ns                           9.615 ns
layout             ``build/flow/final``            last ECO round under ``build/eco_b``
hand-off           ``build/handoff/a``             ``build/handoff/b``
ECO scripts        none                            ``eco/*.tcl``, copied into the hand-off
constraints        ``okara_eq_func.sdc`` at 10 ns  ``okara_eq_func.sdc`` at 9.615 ns
=================  ==============================  ==================================================

Revision B is made by timing ECO rounds on the routed revision A database.
SRAMs, pins, outline, power grid, clock gates and clock tree topology stay as
they are, so the pin table, the supply pins and the abstract's obstructions
are the same. The logic stays equivalent, so both netlists have the same ports
and registers. Its timing models and SPEF are written from round 1's database
(``make handoff REVISION=b``). Its clock insertion delays equal revision A's,
and its clock-to-output figures range over the same values at every corner.
