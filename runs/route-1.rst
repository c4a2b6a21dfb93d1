route-1: detailed routing refused its layer options
===================================================

Global routing of cts-5 found no overflow (10.5% of the capacity used,
0 on every layer), but the detailed route stopped at once::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now sets the layers with ``set_routing_layers``, as global
routing does.

The same run showed a second fault, in global routing. Antenna repair ran
after timing repair, so its diodes loaded nets that had just been repaired::

    global_route: setup WNS -0.129 ns TNS -0.334 ns (ss), hold WNS 0.267 ns (ss) -0.034 ns (ff)

Antenna repair now comes first and timing repair sees the diodes. In
route-2 the stage ended at setup -0.091 ns (one endpoint) and hold
+0.051 ns at ff.
