place-12 to place-16: the row reorder change laid out
=====================================================

The row reorder changed for findings 16 and 17 (specification, Ring
writes and read-ahead): the first group of every ring slot is held in 480
flops, and each SRAM writes its own slot's pending zero words. The flow
restarted at synthesis on the floorplan and pin order of release 1.2.

Outline
-------

The floorplan sized the core from the netlist's area, and the larger
netlist (34,681 cells against 31,334 at the time) grew it from 1,710.88 to 1,729.92 um,
which moved the north macro row and the pins. That first placement was
stopped. The core height is now held at the released outline, and the
floorplan checks the utilization, 46.42% against 46% +/- 1::

    floorplan: the target sizes the core 1729.92 um high, the outline holds it at 1710.88 um
    floorplan: utilization 46.42% (target 46% +/- 1)

Void runs
---------

place-12 and place-13 (with cts-23 and cts-24) were laid out from a netlist
that Yosys had misread. The first group's write used an index scaled by a
product (``port_address[1:0] * 32``), which Yosys took narrower than
Verilator did, so that words 1 and 2 of each slot were never written and
much of their logic was swept away. The sign-off command's mutant step
found it, since the RTL as Yosys reads it failed every bench run with no
mutant on. The slot selects are now case statements. Both runs were
stopped and their figures stand for nothing.

place-14: congestion in the south strip
---------------------------------------

place-14 was the first placement of the RTL as committed. Its ring paths
at ss on placement estimates (``scripts/ring_paths.tcl``), against release
1.2's placement:

==========================  ===========  ========
path group                  release 1.2  place-14
==========================  ===========  ========
SRAM write inputs           +8.845       +5.210
SRAM read data to capture   +1.943       +2.257
read issue                  +1.611       +1.042
buffer entries              +6.250       +6.183
long pair                   +4.191       +2.281
==========================  ===========  ========

The issue path now runs from ``current_slot`` through the compare with the
slot's pending zeros, and the long pair through the first group's
selection, both with over 1 ns left. The block's worst placed path was in
``u_merge`` (-0.088 ns), a unit that did not change, and the tree stage
closed it as before (cts-25, +0.336 ns setup, +0.087 ns hold at ff).

Placement's global route left 53 overflows (3 horizontal and 1 vertical
at most in a tile) at 14.78% usage, where release 1.2 had none. Every overflowed tile lies in the south strip below the ring SRAMs,
between x = 1,550 and 1,950 um, and the nets in them are the ring's write
path and the first group's selection. All 481 cells of the first group were
placed in that 119 um strip, beside the SRAM write pins whose data they
copy, with the SRAM write buses and the APB register file::

    other band 600
    other south 86
    group south 481

The flow's own global route after the tree (route-15) ran 37 extra
iterations against the overflow, and it was stopped. Timing-driven
placement alone keeps cells at the target density wherever their nets
pull them, so global placement now runs in routability mode as well, which
inflates the cells of overflowing tiles (place-15).

place-15: routability mode
--------------------------

=========================  ==========  ==========
figure                     place-14    place-15
=========================  ==========  ==========
setup WNS at ss            -0.088 ns   -0.007 ns
hold WNS at ff             +0.074 ns   +0.090 ns
cells                      47,621      48,019
utilization                48.52%      48.56%
global route usage         14.78%      13.89%
overflows                  53          0
read issue slack           +1.042 ns   +0.959 ns
long pair slack            +2.281 ns   +2.088 ns
=========================  ==========  ==========

The routability iterations inflated the cells of overflowing tiles by 2.8%
of their area at first and 1.4% to 1.7% later, and the placement's global
route then had no overflow. The tree stage (cts-26) repaired to +0.301 ns
setup at ss and +0.079 ns hold at ff.

route-16: the channel between ring slots 1 and 2
------------------------------------------------

The tree stage's database overflowed in the route stage's global route
after 50 extra iterations, at 14.53% usage::

    met2            676724        112077           16.56%             0 /  1 /  4
    met3            712035        107878           15.15%             2 /  0 / 38
    met4            556674         30619            5.50%             0 /  1 / 23
    Total          2724584        395874           14.53%             3 /  2 / 66

All 24 overflowed regions lie in the 60 um channel between ring slots 1 and
2 (x = 1,470 to 1,553 um, y = 124 to 538 um), 22 of them vertical. The 480
first-group flops still sat in the south strip, since they took their words
from the SRAM write ports there, and their 480 outputs crossed the ring row
through that channel to the selection in the logic band. The flops now take
each word from the packer a clock earlier, as the packer forms it, so that
they are pulled to the logic band with the unpack, and only the packer's
32 data bits cross to the SRAMs as before (place-16).

place-16: first group taken from the packer
-------------------------------------------

With the flops fed by the packer, all 481 first-group cells were placed in
the logic band and the south strip kept 53 of the reorder's cells::

    group band 481
    other band 637
    other south 49

=========================  ==========  ==========
figure                     place-15    place-16
=========================  ==========  ==========
setup WNS at ss            -0.007 ns   +0.182 ns
hold WNS at ff             +0.090 ns   +0.087 ns
cells                      48,019      47,232
utilization                48.56%      48.38%
global route usage         13.89%      11.62%
overflows                  0           0
SRAM write inputs          +5.682 ns   +7.377 ns
SRAM read data to capture  +2.223 ns   +2.298 ns
read issue                 +0.959 ns   +1.324 ns
buffer entries             +5.882 ns   +6.547 ns
long pair                  +2.088 ns   +3.825 ns
=========================  ==========  ==========

The tree stage (cts-27) and the route (route-17, no router violation)
followed from place-16. On route-17's extraction hold is short at both
corners (-0.072 ns at ss, -0.042 ns at ff) and 133 pins are over slew,
where release 1.2's route-14 had +0.287 ns, +0.075 ns and 63 pins. The
post-route repair (repair-13) took them up. The worst hold path at ss is a
scan hop, from a first-group flop on the free clock into the scan input of
``u_reorder.row_address[0]`` on the write gate's clock, whose leaf comes
1.05 ns later::

    4.893   data arrival time (u_reorder.ring_slot[2].group[88] Q to row_address[0] SCD)
    4.965   data required time
   -0.072   slack (VIOLATED)

The chains now pass between the band's first-group flops and the write
path's gated registers, which the repair's hold buffers serve.
