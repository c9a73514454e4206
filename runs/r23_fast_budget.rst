r23 Release 1.3: setup budget of the 1.2 layout at 645 ps
=========================================================

Release 1.3 must close the function of 1.1 at 645 ps inside the outline and pins of 1.2. Before any layout, the routed
layout of release 1.2 (the rebuild of r21, DEF 54c4086c) was timed at 645 ps with the new functional constraints,
``constraints/coypu_rcb_fast_func.sdc``, at SS on the flow's parasitics (``make fast-budget``, ``flow/fast/budget.tcl``).
Every endpoint under the hand-off's 10 ps was written with its clock paths expanded, and ``scripts/setup_budget.py``
set each in a class by its start and end registers.

.. code-block:: text

   budget: 2853 endpoints below 10 ps
   worst slack max -18.0
   tns max -30344.3

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Under 0 ps
     - Captured by RVT flops
   * - Tap broadcast
     - 266
     - -18.0
     - 249
     - 235
   * - Multiplier to adder tree
     - 187
     - -17.9
     - 150
     - 119
   * - Equalizer to interpolator
     - 8
     - -17.5
     - 7
     - 4
   * - Interpolator and recombiner
     - 266
     - -18.0
     - 220
     - 212
   * - Update loop
     - 291
     - -17.9
     - 250
     - 249
   * - Port registers
     - 3
     - -16.9
     - 2
     - 3
   * - Clock skew or early capture (over 15 ps, net of the credit)
     - 1,831
     - -18.0
     - 1,501
     - 1,357
   * - Other
     - 1
     - -7.2
     - 1
     - 1

By unit of the endpoint: update engine 1,347, equalizers 451 and 427, interpolators 261 and 259, recombiner 64, register
file 18, reference 15, the rest under 5.

Worst path of each class
------------------------

Times in ps: launch and capture clock arrival at the flops (capture less the period), clock to output of the launch
flop, cell and wire delay of the data path (wire at the input pins), and setup time of the capture flop.

.. code-block:: text

   tap broadcast     -18.0  u_equalizer_0.g_tap[4].broadcast_i[11] -> g_tap[4].i_product[23]
                            launch 305.9, capture 266.7, clock to output 124.5, cells 485.9, wires 1.9, 18 stages,
                            setup 29.7 at SDFHx1 RVT
   multiplier/adder  -17.9  u_equalizer_0.g_tap[2].shadow_imag[0] -> g_tap[2].active_sum[11]
                            launch 302.3, capture 267.0, clock to output 106.6, cells 498.2, wires 2.1, 13 stages
   eq to interp      -17.5  u_equalizer_0.out_q[1] -> u_interpolator_0.g_part[1].pair[1][0][13]
                            launch 307.3, capture 266.2, clock to output 133.4, cells 468.8, wires 2.1, 13 stages
   interpolator      -18.0  u_interpolator_1.g_part[0].pair[0][3][6] -> g_part[0].g_row[0].inner[27]
                            launch 306.0, capture 265.6, clock to output 89.4, cells 507.0, wires 5.0, 18 stages
   update loop       -17.9  u_engine.u_taps.ring[2] -> u_engine.u_taps.ring[491]
                            launch 310.5, capture 271.3, clock to output 80.1, cells 527.0, wires 5.2, 15 stages
   port registers    -16.9  input_sb0_q[0] -> u_equalizer_0.input_sum[11]
                            launch 312.0, capture 267.3, clock to output 114.1, cells 494.8, wires 1.2, 14 stages
   skew              -18.0  u_engine.u_power.total[28] -> u_engine.u_power.power[27]
                            launch 301.5 (behind data gate 39), capture 264.7, clock to output 95.1, cells 502.8,
                            wires 2.9, 15 stages

Diagnosis
---------

The repair of 1.2 left nearly every path 10 to 15 ps past 678 ps, so 33 ps less period puts all classes at the same
worst slack and no one class or unit stands out. Wires do not bind: under 10 ps of wire delay at the input pins on every
worst path. The clock does: on two thirds of the endpoints the launch clock arrives 35 to 45 ps after the capture clock
before the reconvergence credit, since the derates of 5% act on the 150 to 200 ps of tree that the two flops do not
share. The capture flops are mostly RVT ``SDFHx1``, whose setup time at SS is about 35 ps against 21 ps for the SLVT
twin, and the worst skew paths launch from flops behind the data clock gates of 1.2. Of those 180 gates, 149 have their
own enable under the bar.

What followed
-------------

The plan in ``doc/floorplan.rst`` (release 1.3): repair at 645 ps, thresholds including the capture flops, skew on the
last paths, and only the 19 data gate groups whose gate and flops keep the bar (``make fast-gating-keep``,
``flow/fast/gating.txt``, 346 of 2,937 flops).
