cts-4: port registers off the mean
==================================

The first tree built by ``make cts`` (floorplan and placement redone as
place-2) repaired cleanly: setup -0.118 ns before repair and +0.095 ns
after it at ss, hold +0.049 ns at ff after 154 hold buffers. The clock
report failed one figure::

    clock    corner  sinks    min_ns   mean_ns    max_ns    skew port_off sram_off
    pix_clk  slow     5681     2.805     3.421     3.626   0.822    0.328    0.151
    clock_report: FAIL pix_clk slow port_offset 0.328 ns, limit 0.300 ns

A port budget counts from the mean arrival, so a register at a port must
lie within 2% of the period or 300 ps of it. Of the 174 ``pix_clk``
registers at the ports, the earliest were the prefetch FIFOs' ``taken_data``
registers, 0.24 to 0.33 ns early. The tree builder ignores latencies set on
pins, so the stage now puts one ``clkbuf_4`` in front of the clock pins of
every port register that is more than 0.15 ns early, one buffer for each
leaf. That delayed 88 ``pix_clk`` registers on 23 leaves and 25 ``pclk``
registers on 10 leaves (cts-5).

=========================  =========  =========
figure (ss)                cts-4      cts-5
=========================  =========  =========
pix_clk port offset        0.328 ns   0.203 ns
pix_clk SRAM offset        0.151 ns   0.147 ns
pclk port offset           0.094 ns   0.134 ns
setup WNS after repair     +0.095 ns  +0.095 ns
hold WNS at ff             +0.049 ns  +0.049 ns
=========================  =========  =========
