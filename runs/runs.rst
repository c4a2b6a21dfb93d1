Runs
====

Every flow run of the routed block, oldest first. Figures are at ss (setup)
and ff (hold) in functional mode, from the stage's own parasitics:
placement estimates up to the tree, global-route estimates for the route
stages, and extracted parasitics from sign-off. Utilization counts cells,
taps and SRAMs over the core. Runs marked as trials were copies of the
clock tree stage on a copy of the placed database, stopped before timing
repair (``cts-1`` went on into it), and not built by make. Whenever the
flow settings changed, make redid synthesis, floorplan and placement, which
gave place-2's figures each time, until the settings after placement moved
to files of their own (place-4). Every run up to link-10 is of 2026-12-20,
the later ones of 2026-12-20 and 12-21, from link-18 on of 2026-12-21,
from link-25 on of 2026-12-22 (repair-11 on of the evening), and from
place-11 on of 2026-12-23, and from the second route-17 line on of the night of 2026-12-23 to 12-24, and from link-38's sizing pass on of 2026-12-24 (place-19 on of its afternoon and evening), and from link-43 on of the night of 2026-12-24 to 12-25, and from link-44a on of the morning of 2026-12-25. The
second route-17 line is place-16 to route-17 run again at ``4e7aec4`` in
an empty build folder beside place-17; every stage line repeated, and it
was stopped in the post-route repair's first pass. The ECO trials stopped
before routing (``ECO_STOP=placed``).
The ECO sizing runs give the worst setup and hold on the laid-out
database's own extraction after sizing, before their route.
The commit is the last one under the run, and ``+`` marks files not yet
committed. The ECO layout runs give the changed paths' setup and hold on
placement estimates before routing, or on the flow's extraction where the
route ended. The post-route repair runs give sign-off's figures on their
result.

=========== =========  ============  ========  ========  ========  ========  ======  ====================
run         commit     stage         WNS       TNS       hold      overflow  DRC     cells, utilization
=========== =========  ============  ========  ========  ========  ========  ======  ====================
place-1     4d989f3    placement     +0.163    0.000     +0.085    0         --      41,301, 47.62%
cts-1       4d989f3+   tree, trial   -4.195    --        --        --        --      stopped in repair
cts-2       4d989f3+   tree, trial   --        --        --        --        --      stopped, script
cts-3       4d989f3+   tree, trial   -1.522    --        -0.139    --        --      before repair
cts-4       4d989f3+   tree          +0.095    0.000     +0.049    --        --      port offset 0.328
place-2     3bec52e+   placement     +0.160    0.000     +0.086    0         --      41,339, 47.62%
cts-5       3bec52e+   tree          +0.095    0.000     +0.049    --        --      port offset 0.203
route-1     3bec52e+   global route  -0.129    -0.334    -0.034    0         --      stopped, DRT-0509
route-2     3bec52e+   routed        -0.091    -0.091    +0.051    0         0       1 antenna net
signoff-1   215c903+   sign-off      +0.481    0.000     +0.017    --        0       45,711, 48.18%
cts-6       215c903+   tree          --        --        --        --        --      crashed, CTS
cts-7       215c903+   tree, trial   --        --        -0.790    --        --      before repair
cts-8       215c903+   tree, trial   --        --        --        --        --      SRAM +0.958
cts-9       215c903+   tree, trial   -0.245    --        -0.290    --        --      SRAM slew 2.07
cts-10      215c903+   tree, trial   -0.245    --        -0.290    --        --      SRAM slew 1.01
cts-11      215c903+   tree          +0.096    0.000     +0.047    --        --      SRAM +0.681
route-3     df48020+   routed        +0.031    0.000     +0.047    0         0       6 antenna nets
eco-1       e9292ad+   eco, stopped  +0.377    0.000     -0.007    --        --      stopped in DRT
signoff-2   e9292ad+   sign-off      +0.377    0.000     -0.005    --        0       47,730, 48.46%
place-3     d553a18    placement     +0.433    0.000     +0.087    0         --      42,744, 47.54%
cts-12      71fb9ac    tree          +0.212    0.000     +0.092    --        --      port offset 0.212
route-4     71fb9ac    routed        -0.206    -1.053    +0.098    0         0       0 antenna nets
eco-2       71fb9ac    eco, stopped  +0.188    0.000     +0.100    --        --      stopped in DRT
signoff-3   71fb9ac+   sign-off      +0.188    0.000     +0.066    --        0       47,101, 48.32%
eco-3       c726271    eco, stopped  +0.188    0.000     +0.100    --        --      364 DRT left
signoff-4   7ac3a83+   sign-off      +0.188    0.000     +0.066    --        0       47,101, 48.32%
place-4     2f786fd+   placement     +0.433    0.000     +0.087    0         --      42,744, 47.54%
cts-13      2f786fd+   tree          --        --        --        --        --      stopped, script edited
cts-14      2f786fd+   tree          --        --        --        --        --      crashed, latency read
cts-15      2f786fd+   tree          --        --        --        --        --      stopped, settings split
cts-16      23587e2    tree          +0.212    0.000     +0.094    --        --      SRAM offset 0.255
route-5     23587e2+   global route  --        --        --        0         --      stopped in repair
route-6     23587e2+   global route  --        --        --        0         --      crashed, EST-0104
route-7     23587e2+   global route  --        --        --        0         --      crashed, EST-0104
place-5     541fe92    placement     +0.004    0.000     +0.087    0         --      43,051, 47.55%
cts-17      541fe92    tree          +0.134    0.000     +0.098    --        --      SRAM offset 0.159
route-8     541fe92+   global route  -0.375    -1.982    +0.099    0         --      diode round -2.282
diode-9     685f4f9+   diode repair  -0.848    -10.336   +0.095    0         --      taken out
route-10    bea6ce7    routed        --        --        --        0         0       2 antenna nets
signoff-5   462eb66    sign-off      -0.168    -0.329    +0.037    --        0       47,300, 48.34%
link-1      b56ab40    ECO layout    -0.448    --        --        --        --      280 cells, not routed
repair-1    db800ec+   repair        --        --        --        --        --      script error
repair-2    db800ec+   repair        +0.136    0.000     +0.101    --        --      stopped, DRT-1231
repair-3    db800ec+   repair        +0.136    0.000     +0.101    --        --      stopped, DRT-1231
repair-4    db800ec+   repair        +0.136    0.000     +0.101    --        8,619   stopped, not converging
signoff-6   db800ec+   sign-off      -0.168    -0.329    +0.037    --        0       OPEN, route-10 database
repair-5    db800ec+   repair        +0.136    0.000     +0.101    --        10,793  stopped for link-8
link-2      db800ec+   ECO layout    -9.451    --        --        --        --      stopped, ODB-0372
link-3      db800ec+   ECO layout    -4.664    --        +0.287    --        532     stalled, stopped
link-4      db800ec+   ECO layout    -3.898    --        --        --        --      stopped, RSZ-3006
link-5      db800ec+   ECO layout    -0.078    --        +0.287    --        --      194 cells, stopped
link-6      db800ec+   ECO layout    --        --        --        --        --      script edited, stopped
link-7      db800ec+   ECO layout    -0.078    --        +0.287    --        848     stopped
link-8      db800ec+   ECO layout    -0.160    --        +0.287    --        817     stalled, stopped
link-9      e03e71b    ECO layout    -0.160    --        +0.287    --        10      stopped at placement check
link-10     d0d6b64    ECO layout    -0.583    --        --        --        10      261 cells, rejected
link-11     68b6d73+   ECO layout    +0.125    --        +0.289    --        --      68 taps, stopped
link-12     68b6d73+   ECO layout    +0.007    --        +0.289    --        46      194 cells, stopped
place-6     14e8db3    placement     +0.022    --        --        0         --      31,343 synthesized
cts-18a     589facd    tree          --        --        --        --        --      stopped by hand
cts-18      00ad3f2    tree          --        --        --        --        --      stopped in repair
cts-19      68b6d73    tree          +0.243    0.000     +0.095    --        --      6 clock nets split
route-11    68b6d73    routed        +0.050    0.000     +0.054    0         0       0 antenna nets
link-13     1e86930    ECO layout    +0.205    --        +0.289    --        --      stopped for link-14
link-14     1e86930    ECO layout    +0.298    --        +0.274    --        --      crashed, GRT
signoff-7   1e86930    sign-off      --        --        --        --        --      stopped, pending rows
signoff-8   f9f967f    sign-off      +0.331    0.000     +0.074    --        0       OPEN, 46,538, 48.68%
link-15     8303a48    ECO layout    +0.298    --        +0.274    --        --      stopped, DRT-0218
link-16     4583d0b    ECO layout    +0.298    --        +0.274    --        --      stopped, DRT-0218
link-17     cc4e02a    ECO layout    +0.298    --        +0.274    --        0       192 cells, 8 antenna nets
signoff-e1  cc4e02a    ECO sign-off  +0.048    --        +0.065    --        0       FAIL, 46,820, 48.72%
link-18     7bdd25d+   ECO layout    +0.244    --        +0.274    --        0       248 cells, 4 antenna nets
repair-6    7bdd25d+   repair        +0.345    --        +0.076    --        0       26 slew pins
repair-7    74acc3a    repair        +0.341    0.000     +0.076    --        0       5 slew pins, 2,240 nets
signoff-9   74acc3a    sign-off      +0.341    0.000     +0.076    --        0       OPEN, 46,565, 48.68%
link-19     74acc3a    ECO layout    +0.119    --        +0.257    --        0       248 cells, setup -0.162
signoff-e2  e1cef07+   ECO sign-off  -0.162    -0.284    +0.074    --        0       OPEN, 46,875, 48.74%
link-20     e1cef07    ECO layout    +0.312    --        +0.274    --        0       240 cells, 0 antenna nets
signoff-e3  e1cef07+   ECO sign-off  +0.031    0.000     +0.062    --        0       OPEN, 46,894, 48.73%
place-7     38beebb    placement     +0.022    --        --        0         --      31,343 synthesized
cts-20      38beebb    tree          +0.243    0.000     +0.095    --        --      as cts-19
route-12    38beebb    routed        +0.050    0.000     +0.054    0         0       as route-11
repair-8    38beebb    repair        +0.340    0.000     +0.076    --        0       13 slew pins, 3 nets
signoff-10  38beebb    sign-off      +0.340    0.000     +0.076    --        0       OPEN, 46,569, 48.69%
link-21     38beebb    ECO layout    +0.312    --        +0.274    --        --      stopped in views
repair-9    cd34176    repair        +0.341    0.000     +0.076    --        0       no slew pin, 65 nets
signoff-11  cd34176    sign-off      --        --        --        --        --      stopped, pending row
signoff-12  5dca33d    sign-off      +0.341    0.000     +0.076    --        0       PASS, 46,568, 48.69%
link-22     cd34176    ECO layout    +0.312    --        +0.274    --        0       240 cells, 0 antenna nets
signoff-e4  5dca33d    ECO sign-off  +0.000    0.000     +0.066    --        0       OPEN, 46,916, 48.73%
place-8     e411845    flow          --        --        --        --        --      stopped for 0097ff1
link-23     0097ff1    ECO sizing    +0.016    --        +0.067    --        0       250 cells, on link-22
signoff-e5  0097ff1    ECO sign-off  +0.022    0.000     +0.065    --        0       FAIL, record only
place-9     0097ff1    placement     +0.022    --        --        0         --      31,343 synthesized
cts-21      0097ff1    tree          +0.243    0.000     +0.095    --        --      as cts-20
route-13    0097ff1    routed        +0.050    0.000     +0.054    0         0       as route-12
repair-10   0097ff1    repair        +0.341    0.000     +0.076    --        0       as repair-9
signoff-13  0097ff1    sign-off      +0.341    0.000     +0.076    --        0       PASS, 46,568, 48.69%
link-24     0097ff1    ECO layout    +0.016    --        +0.067    --        0       as link-22, sized as link-23
signoff-e6  0097ff1    ECO sign-off  +0.022    0.000     +0.065    --        0       OPEN, 46,916, 48.73%
link-25     6dc4d16+   ECO trial     +0.321    --        +0.281    --        --      254 cells, placed only
link-26     6dc4d16+   ECO trial     +0.315    --        +0.281    --        --      251 cells, placed only
link-27     6dc4d16+   ECO trial     +0.341    --        +0.281    --        --      256 cells, placed only
link-28     6dc4d16+   ECO trial     +0.448    --        +0.281    --        --      251 cells, placed only
link-29     6dc4d16+   ECO layout    +0.130    --        +0.075    --        0       242 cells, 13 slew misses
link-30     6dc4d16+   ECO layout    +0.215    --        +0.062    --        0       241 cells, copy of tree
signoff-e7  9b338f0    ECO sign-off  -0.037    -0.037    +0.073    --        0       FAIL, 46,909, 48.72%
link-31     9b338f0    ECO layout    --        --        --        --        --      stopped, DRT-0218
link-32     8fbf722    ECO layout    --        --        --        --        --      stopped, DRT-0218
link-33     c765305    ECO layout    +0.109    --        +0.076    --        0       243 cells, 7 slew misses
signoff-e8  c765305+   ECO sign-off  +0.111    0.000     +0.074    --        0       OPEN, 46,923, 48.72%
link-34     c765305+   ECO layout    +0.127    --        +0.077    --        0       243 cells, 0 slew misses
signoff-e9  c765305+   ECO sign-off  -0.019    -0.019    --        --        --      FAIL, stopped
repair-11   25dafa3    repair        +0.341    0.000     +0.076    --        0       rebuilt, as repair-10
link-35     a2fc62e+   ECO layout    +0.123    --        +0.076    --        0       244 cells, 0 slew misses
signoff-e10 a2fc62e+   ECO sign-off  +0.123    0.000     +0.074    --        0       FAIL, pending row only
signoff-e11 abaa6b3+   ECO sign-off  +0.123    0.000     +0.074    --        0       PASS, 46,918, 48.72%
place-10    abaa6b3    flow          --        --        --        --        --      release try, stopped
place-11    60ba11a    placement     +0.022    --        --        0         --      release 1.2, as place-9
cts-22      60ba11a    tree          +0.243    0.000     +0.095    --        --      as cts-21
route-14    60ba11a    routed        +0.050    0.000     +0.054    0         0       as route-13
repair-12   60ba11a    repair        +0.341    0.000     +0.076    --        0       as repair-11
signoff-14  60ba11a    sign-off      +0.341    0.000     +0.076    --        0       PASS, 46,568, 48.69%
link-36     60ba11a    ECO layout    +0.123    --        +0.076    --        0       as link-35, to the byte
signoff-e12 60ba11a    ECO sign-off  +0.123    0.000     +0.074    --        0       PASS, 46,918, 48.72%
place-12    0fc8840+   placement     -0.018    -0.035    +0.075    0         --      void, misread netlist
cts-23      0fc8840+   tree          +0.296    0.000     +0.098    --        --      void, stopped
place-13    0fc8840+   placement     --        --        --        --        --      void, misread netlist
cts-24      0fc8840+   tree          +0.400    0.000     +0.100    --        --      void, stopped
place-14    0fc8840+   placement     -0.088    -0.145    +0.074    53        --      47,621, 48.52%
cts-25      0fc8840+   tree          +0.336    0.000     +0.087    --        --      as placed
route-15    0fc8840+   global route  --        --        --        --        --      stopped, overflow
place-15    67bc050+   placement     -0.007    -0.007    +0.090    0         --      48,019, 48.56%
cts-26      67bc050+   tree          +0.301    0.000     +0.079    --        --      routability mode
route-16    67bc050+   global route  --        --        --        66        --      stopped, ring channel
place-16    c48e121+   placement     +0.182    0.000     +0.087    0         --      47,232, 48.38%
cts-27      8afdbee+   tree          +0.364    0.000     +0.097    --        --      from place-16
route-17    8afdbee+   routed        +0.344    0.000     -0.042    0         0       hold -0.072 ss, 133 slew
repair-13   eb624d3+   repair        +0.302    --        -0.026    --        --      2 of 3 passes, 8 slew
route-17    4e7aec4    routed        +0.344    0.000     -0.042    0         0       again, same lines
place-17    85a0916    placement     +0.007    0.000     +0.089    0         --      47,742, 48.52%
cts-28      85a0916    tree          +0.327    0.000     +0.084    --        --      from place-17
route-18    85a0916    routed        +0.439    0.000     +0.036    0         0       hold +0.193 ss, 85 slew
repair-14   85a0916    repair        +0.445    --        +0.063    --        0       3 passes, 2 slew
pin-slew-1  2a30f19    pin slew      +0.445    --        +0.063    --        0       4 resized, 18 nets
signoff-15  2a30f19    sign-off      +0.443    0.000     +0.063    --        1       FAIL, m3.2 at a pin
link-37     2a30f19    ECO layout    --        --        --        --        --      240 cells, stopped
edge-pins-1 9b11f4c    edge pins     --        --        --        --        0       1 pin moved, 1 net
signoff-16  9b11f4c    sign-off      +0.443    0.000     +0.063    --        0       PASS, 557,532 um2
link-38     9b11f4c    ECO layout    +0.175    --        +0.065    --        0       247 cells, 88 slew pins
link-39     7ccf0be    ECO layout    +0.321    --        +0.293    --        --      235 cells, void at fill
link-40     704ff17+   ECO layout    +0.177    --        +0.062    --        0       237 cells, 0 slew pins
signoff-e13 576cc19    ECO sign-off  +0.175    0.000     +0.062    --        0       PASS, 51,717, 49.46%
place-18    141d750    placement     +0.007    0.000     +0.089    0         --      clean clone, as place-17
cts-29      141d750    tree          +0.327    0.000     +0.084    --        --      as cts-28
route-19    141d750    routed        +0.439    0.000     +0.036    0         0       as route-18
repair-15   141d750    repair        +0.445    --        +0.063    --        0       as repair-14
pin-slew-2  141d750    pin slew      +0.445    --        +0.063    --        0       as pin-slew-1
edge-pins-2 141d750    edge pins     --        --        --        --        0       odb as edge-pins-1
signoff-17  141d750    sign-off      +0.443    0.000     +0.063    --        0       PASS, as signoff-16
link-41     141d750    ECO layout    --        --        --        --        --      stopped in route
place-19    27e0f17    placement     -0.022    -0.024    +0.088    0         --      47,641, 48.56%
cts-30      27e0f17    tree          +0.321    0.000     +0.095    --        --      from place-19
route-20    27e0f17    routed        +0.468    0.000     +0.056    0         0       hold +0.266 ss, 145 slew
repair-16   27e0f17    repair        +0.472    --        -0.091    --        0       3 passes, 3 pclk repeaters
pin-slew-3  27e0f17    pin slew      --        --        --        --        0       2 resized, stopped after
edge-pins-3 27e0f17    edge pins     --        --        --        --        0       0 pins moved, stopped after
pin-slew-4  3491bf9    pin slew      +0.472    --        +0.054    --        0       2 resized, 11 hold buffers
edge-pins-4 3491bf9    edge pins     --        --        --        --        0       0 pins moved
signoff-18  3491bf9    sign-off      +0.470    0.000     +0.055    --        0       FAIL, port skew 0.522
link-42     3491bf9    ECO layout    -0.468    --        +0.053    --        0       249 cells, 11 slew, abort
signoff-e14 3491bf9    ECO sign-off  --        --        --        --        --      FAIL, no ECO database
link-43     9d63d65    ECO layout    +0.301    --        +0.054    --        0       222 cells, on edge-pins-4
place-20    a63b728    placement     -0.018    -0.033    +0.087    0         --      47,479, 48.54%
cts-31      a63b728    tree          +0.318    0.000     +0.083    --        --      from place-20
route-21    a63b728    routed        +0.534    0.000     +0.052    0         0       GR +0.111, 76 slew
repair-17   a63b728    repair        +0.516    --        -0.039    --        0       3 passes, 3 clock repeaters
pin-slew-5  a63b728    pin slew      +0.517    --        +0.024    --        0       3 hold buffers
edge-pins-5 a63b728    edge pins     --        --        --        --        0       0 pins moved
signoff-19  da0be63    sign-off      --        --        --        --        --      stopped, stale pending row
link-44     da0be63    ECO layout    +0.327    --        +0.044    --        0       217 cells, 83 diodes
signoff-e15 da0be63    ECO sign-off  +0.315    0.000     +0.046    --        0       FAIL, slew at 24 pins
signoff-20  0b0d848    sign-off      +0.515    0.000     +0.047    --        0       PASS, 29 items
link-44a    77f562f    ECO sizing    +0.327    --        +0.044    --        0       sizing pass alone, on link-44
place-21    77f562f    placement     -0.018    -0.033    +0.087    0         --      equal to place-20
cts-32      77f562f    tree          +0.318    0.000     +0.083    --        --      equal to cts-31
route-22    77f562f    routed        +0.534    0.000     +0.052    0         0       equal to route-21
repair-18   77f562f    repair        +0.516    --        -0.039    --        0       equal to repair-17
pin-slew-6  77f562f    pin slew      +0.517    --        +0.024    --        0       equal to pin-slew-5
edge-pins-6 77f562f    edge pins     --        --        --        --        0       equal to edge-pins-5
signoff-21  77f562f    sign-off      +0.515    0.000     +0.047    --        0       PASS, 29 items
link-45     77f562f    ECO layout    +0.327    --        +0.044    --        0       217 cells, 83 diodes
signoff-e16 77f562f    ECO sign-off  +0.328    0.000     +0.046    --        0       PASS, 30 items
=========== =========  ============  ========  ========  ========  ========  ======  ====================

Records
-------

- ``cts-1.rst``: the stock tree, and why the test pins' paths are untimed
  in the flow
- ``cts-2.rst``: SRAM clock pins, from the nearest leaf to a tree of their own
- ``cts-4.rst``: port registers delayed to the mean arrival
- ``route-1.rst``: detailed routing's layer options, and antenna repair
  ahead of timing repair
- ``route-2.rst``: the first routed database and the whole sign-off on it
- ``cts-6.rst``: the SRAM clock tree rebuilt for slew
- ``route-3.rst``: the tree of cts-11 to the final database, the eco stage
  stopped, and the whole sign-off on it (signoff-2)
- ``route-4.rst``: the FRAME_HEIGHT RTL from synthesis (place-3, cts-12,
  route-4), two eco stages that did not converge (eco-2, eco-3), and the
  sign-offs of route-4's database without them (signoff-3, signoff-4)
- ``route-10.rst``: the clock tree's buffer distance and per-SRAM delays
  (cts-13 to cts-17), the RTL fix of finding 15 (place-5), three repairs
  of the diodes' nets that were taken out (route-5 to route-8, diode-9),
  and the database that ``make`` builds (route-10, signoff-5)
- ``repair.rst``: the repair of the routed database on its own extracted
  parasitics (repair-1 to repair-5), whose incremental routes did not
  converge, and signoff-6 on route-10's database; the post-route repair
  stage on route-11 (repair-6, repair-7) that is in the flow now, and its
  sign-off (signoff-9)
- ``eco-layout.rst``: the ECO revision's layout on route-10's database
  (link-1 to link-13): the select takeover, the knee comparison's
  structure, and the neighbourhood route that converged; and on route-11's
  (link-14 to link-18) with the revision's sign-off run (signoff-e1); and
  on repair-7's (link-19, link-20) with its sign-off; the sizing pass
  on link-22's database (link-23, signoff-e5); and the comparison placed
  by its taps on repair-10's database (link-25 to link-34, signoff-e7 to
  signoff-e9); the cfg_link register with its load mux, sizing for slew
  before the one route, and the frozen report's patch shapes (link-35,
  signoff-e10, signoff-e11); and on edge-pins-1's database after the
  history stream repair: the read-back patched by one AND-OR gate, the
  near history taps buffered, a fourth antenna round and the slew
  buffers of the sizing pass (link-37 to link-40, signoff-e13); and on
  edge-pins-4's database after the skip count change (link-42, signoff-e14),
  on edge-pins-4's and edge-pins-5's databases after the knee comparison's
  majority gates (link-43, link-44, signoff-e15), the slew buffer halfway
  to its loads (link-44a), and release 2.0's layout (link-45, signoff-e16)
- ``route-11.rst``: the base's repairs moved to the tree stage (place-6,
  cts-18a to cts-19), built from an empty build folder, and its sign-off
  (signoff-7, signoff-8)
- ``history_streams.rst``: the history stream faults and the skip count
  below zero, their bench runs before and after each change, and the two
  partial repairs that each fail
- ``reorder.rst``: the row reorder change from synthesis: the outline
  held, two runs void on a misread netlist (place-12, place-13), the south
  strip's congestion (place-14), routability mode (place-15), the ring
  channel's overflow (route-16) and the first group fed by the packer
  (place-16 on)
- ``release.rst``: ``make signoff`` from an empty build folder (place-7 to
  repair-8, signoff-10 and link-21 at its first try; repair-9, signoff-11,
  signoff-12, link-22 and signoff-e4 at its second; place-9 to signoff-e6,
  the release run, at its third); release 1.1's run, release 1.2's tries
  (place-10) and its run (place-11 to signoff-e12); the base from a fresh
  clone at ``141d750`` (place-18 to signoff-17, link-41 stopped); the
  skip count change's base from a fresh clone at ``27e0f17`` (place-19 to
  edge-pins-3, stopped) and from the pin slew stage on at ``3491bf9``
  (pin-slew-4, edge-pins-4, signoff-18); the base with the released pin
  order and scan chains that end on ungated leaves from a fresh clone at
  ``a63b728`` (place-20 to edge-pins-5, signoff-19 stopped, link-44,
  signoff-e15) and its sign-off at ``0b0d848`` (signoff-20); release 2.0's
  run at ``77f562f`` (place-21 to signoff-e16)

The routed picture, ``layout_routed.png``, is written by ``make image``
from the GDS. ``paths_func_*.txt`` are the worst setup and hold paths of
signoff-21 at ss and ff, and ``paths_eco_func_ss_100C_1v60_setup.txt`` is
the worst setup path of signoff-e16, each cut
from the sign-off command's timing reports (``setup.rpt`` and ``hold.rpt``
under ``timing/func/CORNER``) by ``scripts/worst_path.py``, which takes
the path of least slack.
