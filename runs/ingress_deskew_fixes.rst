Ingress credit timing, deskew range and the planned sizes
=========================================================

Two design faults were mended at the ports, and the size and clock checks
were brought to the specification's figures. This record follows the
layouts that judged the changes. All were built on four threads from the
commits named below, on a machine that runs the flow about four times as
fast as before (both levels to GDS in 10 to 16 minutes).

The faults
----------

Ingress checked a NoC flit against the count of credits held upstream,
which ``noc_credit`` raised at the very edge that launched a grant on
``pN_noc_in_credit``. A flit that ingress sampled at that edge had been
driven before the grant reached the pins, and it was taken. An upstream that
sends on a VC without credit was then one credit ahead of the bridge for
good. The first mend (0b4b0c1) counted a grant two edges after its launch,
which also refuses a flit in the grant's own cycle. The testbench's upstream
models answer a grant at the falling edge of that same cycle, and nine of
the twelve runs of the main bench and all five two-bridge runs lost flits::

   BENCH FAIL at 1141.251 ns: p2 lane wires: p2->p3: slot seq 644 holds vc5
   ... ingress gave vc4 ...

A grant now counts one edge after its launch (08b7e1c). The flit sampled
at the launch edge is discarded with the overflow bit, a flit in the grant's
own cycle spends it, and the interface says so. Egress needed no change: a
downstream credit on the pins in cycle ``c`` puts a lone flit on
``pN_noc_out_valid`` in cycle ``c+5``.

``lane_deskew`` accepted the smallest marker spread of a period when it was
below ``DESKEW_DEPTH``, so at depth 5 and 6 a four-word skew, which can't be
told from one of the other sign, brought the link up on a guess. The
accepted spread is now at most the smaller of ``DESKEW_DEPTH - 1`` and 3. At
the delivered depth of 2 the compare is unchanged, and the partition's
netlist and layout came out the same as before.

Tests
-----

``tb/credit/ncb_credit_tb.sv`` drives port 0's ingress with its own upstream
model, which floods one VC with uncredited flits around its first grants,
and checks that none is numbered or delivered, that the overflow bit is set,
and that the upstream holds exactly 32 credits once the bridge is empty. It
runs in the top's sign-off (coverage and mutants, three seeds). On the
ingress of 699e870 it failed every seed ("uncredited flit 203 on vc1 from
cycle 1179, sampled at the launch edge of a grant, took seq 432"), and on
the ingress before both mends every launch-edge flit crossed the link.

``tb/port/ncb_port_skew_tb.sv`` links two partitions at ``DESKEW_DEPTH`` 6
and delays one lane, or two against the other two, by four words, then
three. With four words the port must stay in training with STATUS 0x032,
and with three it must come up. It first ran as an extra bench of the
partition's sign-off, but the mutant check builds extra benches on a design
with fixed parameters and failed to build it (PINNOTFOUND on
``DESKEW_DEPTH``). It now runs as ``make skew-bench`` in CI and in
``make signoff`` (four runs in 4 s). On the deskew from before the range cap
the three four-word runs fail ("link came up with lane skew 4 0 0 0 words",
"STATUS reads 001a") and the three-word run passes.

Checks
------

The limits now give the planned cells, 26,000 for the partition and 17,000
for the top's own logic, and the size check allows 1.5 times that. The
partition passes with 28,566 cells. The top fails with 43,506 against
25,500, and the miss is listed with its cause in ``signoff/pending``.

scan_clk is the one clock domain in shift and is now held to 80 ps. The
per-level clock check judges each tree's spread, and flat timing the whole
domain over both levels, at SS and FF. The per-level check failed three of
the partition's five trees with its limit set to 20 ps in a scratch copy.

Layouts
-------

Layout I (699e870, ingress counting grants two edges late) placed and
routed cleanly, with +17.4 ps of setup at SS after the route repair. The
shift ECO then put a chain of about 30 repair buffers (``load_slew*``,
``wire*``, ``max_length*``) on a credit counter's adder net, all within a
few micrometres of one another, and flat full-mode setup at SS fell to
-785.8 ps into ``u_engine0.u_credit.g_vc[4].grantable[7]``. The same kind
of chain on the same adders was seen on layout A of the power and area
work.

Layout J (960dee4, the mends as they stand) was judged by a full
``make signoff`` in a working clone. Its partition is the layout of 22a06fb.
Flat timing met every functional mode (setup +34.2 ps, hold +37.7 ps at SS
and +10.4 ps at FF), and the shift runs failed on scan_clk's skew at SS and
on the shift hold goal at FF:

.. list-table:: scan_clk in flat timing, shift, layout J (ps)
   :header-rows: 1

   * - Corner
     - Registers
     - Min
     - Max
     - Skew
   * - SS
     - 44,027
     - 726.2
     - 832.4
     - 106.3
   * - FF
     - 44,027
     - 428.1
     - 479.2
     - 51.1

The eight latest registers at SS were the clock switches' live flops, which
run on the falling edge through an inverter beside each flop (810 to
832 ps, against at most 784.3 ps at every other register). At SS a falling
edge crosses the deep lane_clk_a and lane_clk_b trees about 50 ps later than
a rising one. Without them the spread is 58.1 ps.

Layout K (fc3a71f and 3a05d05) hung those inverters two tree buffers higher
after the clock tree. Flat shift then met the skew (65.0 ps at SS, 48.7 ps
at FF). The partition's views changed only slightly, but the top's layout
went another way: detailed routing left 3,319 pins at or over their limits
(8 on layout J), the route repair and the shift ECO added about 4,800
buffers along detoured wires, and full-mode setup at SS fell to -452.9 ps
at the credit counters. The change was taken out again (b049f50), and the
skew stays listed.

.. list-table:: Sign-off figures, layout H (22a06fb) against layout J
   :header-rows: 1

   * - Figure
     - Layout H
     - Layout J
   * - partition setup, hold
     - +22.8, +10.1 ps
     - +22.8, +10.1 ps
   * - top setup (sign-off)
     - +37.7 ps
     - +9.1 ps, the RX FIFO crossing into ``entry_credit`` behind four hold
       buffers
   * - top cells, synthesized
     - 41,759
     - 43,520
   * - top cell area
     - 11,844 um2
     - 11,910 um2
   * - top power at the workload (estimate)
     - 199.04 mW
     - 199.32 mW
   * - flat setup, hold SS, hold FF
     - +27.5, +33.4, +10.4 ps
     - +34.2, +37.7, +10.4 ps
   * - flat shift hold at FF
     - +0.3 ps
     - +1.2 ps
   * - top mutants caught
     - 26 of 30
     - 27 of 30

Release run
-----------

``make signoff`` on a clean clone of c7045af took 1 h 31 min on four
threads and built layouts whose DEF files are byte-identical to layout J's.
It ended with ``make signoff: failed: flat-timing``::

   SIGNOFF PASS ncb_port: 27 passed
   SIGNOFF OPEN ncb_top (not signed off): 26 passed; open: size, slack, goals
   own checks of ncb_port: 50 pass, 0 fail
   own checks of ncb_top: 33 pass, 0 fail
   flat timing: FAIL (2 of 6 runs)

The flat timing runs in shift fail on scan_clk's skew at SS and on the shift
hold goal at FF, both listed. Scan shift (8 and 44 chains), the reset
check, the rate switches (338 in zero delay and with routed delays at SS
and FF, 1,352 at the top), both latencies on the routed netlist, the skew
bench and the protocol models pass. Mutants caught: partition 96.7% / 90.0%,
top 90.0% / 80.0%. ``make handoff`` in that clone read back 98 of 98
findings, and ``make ci`` on a clean clone of c7045af passed in 753 s. The
record's remaining top figures (cell, core and die area, power, wire length)
were renewed from this run with ``--record``.

In the working run of layout J the partition's sign-off failed its mutant check on the
skew bench, since moved, and ``make model`` failed because this machine had
no rumur package. The package was installed and ``make model`` passed.

Not checked: the skew bench at half rate, with five or six words of skew, or
against a far end at depth 2. The credit bench runs one port and one VC at
full rate.
