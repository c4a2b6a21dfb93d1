cts-2: SRAMs on the nearest register leaf
=========================================

With the SRAM clock pins held back during the build, the first attempt
hung each of them on the nearest leaf of the ungated ``pix_clk`` tree. The
run stopped on a fault in the script first (a clock pin is no input signal
to ``isInputSignal``), and once that was mended the placement of the leaves
showed the approach was wrong::

    cts: u_reorder.u_slot0.u_macro/clk0 on clknet_leaf_46_..._regs, 1608 um from its buffer
    cts: u_reorder.u_slot1.u_macro/clk0 on clknet_leaf_199_..._regs, 985 um from its buffer
    cts: u_reorder.u_slot1.u_macro/clk1 on clknet_leaf_198_..._regs, 29 um from its buffer

The ring's write ports face the south strip, whose registers are all behind
the ring's write clock gate, and a gated leaf would stop the SRAM. Hanging
``clk0`` on an ungated leaf meant up to 1.6 mm of unbuffered clock wire.

The SRAMs got a tree of their own instead, rooted at their centre and fed
from the clock's pin buffer, built in the same call as the other trees
(a second ``clock_tree_synthesis`` in one session stopped with CTS-0065).
A chain of buffers in front of its root may then delay it to the registers'
mean arrival. In cts-3 the SRAMs arrived at 3.530 ns against the registers'
3.322 ns at ss, so no buffer was needed, and the latest SRAM pin was 0.275 ns
from the mean.
