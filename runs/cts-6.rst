cts-6 to cts-10: slew on the SRAM clock pins
============================================

signoff-1 found the 18 SRAM clock pins at 1.6 to 2.0 ns of slew at ss. The
SRAM tree has few sinks spread over the whole die, so the tree builder
stopped after one or two levels and left wires of up to a millimetre from
its taps to the pins.

cts-6, the ``make views`` run after signoff-1, gave each macro sink a
cluster of its own (``-macro_clustering_size 1``). The tree builder crashed
after a tree with one sink::

    [INFO CTS-0012]     Minimum number of buffers in the clock path: 2147483647.
    [INFO CTS-0015]     Created 4294967295 clock nets.
    Signal 11 received

cts-7 to cts-10 were trials on a copy of cts-6's placed database, each
stopped before timing repair.

- cts-7 put a plain buffer beside each SRAM pin and left the pins on the
  register tree. The tree builder took the 18 buffers for macro sinks, hung
  them on the clock gates' tree as it had the SRAMs in cts-1, and delayed
  the registers to match: hold fell to -0.790 ns at ss before repair.
- cts-8 kept the SRAMs' own tree and repeated each pin's wire every 300 um
  (48 buffers). The slews were mended, but the pins far from the tree's taps
  came late: ``u_reorder.u_slot0.u_macro/clk0`` arrived 0.958 ns after the
  registers' mean at ss, against 0.5 allowed.
- cts-9 let the tree builder buffer its own long branches every 600 um
  (``-distance_between_buffers``). The SRAMs arrived within 0.106 ns of the
  registers' mean, but the wires from the taps to the pins were untouched
  and the slew stayed at 2.07 ns.
- cts-10 added repeaters every 600 um to cts-9 (21 buffers). Slew fell to
  1.01 ns where one tap drove several pins, and ``u_slot0`` ``clk0`` came
  0.716 ns late.

=====================================  =========  =========  =========
figure (ss, placement estimates)       cts-8      cts-9      cts-10
=====================================  =========  =========  =========
worst SRAM clock slew                  --         2.07 ns    1.01 ns
latest SRAM pin against the mean       +0.958 ns  +0.106 ns  +0.716 ns
repeaters                              48         0          21
=====================================  =========  =========  =========

The stage now combines cts-9 with a chain of its own for each SRAM pin: a
buffer beside the tap when the tap drives other pins too, then one every
600 um. Its result is cts-11, in ``route-3.rst``.
