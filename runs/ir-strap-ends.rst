IR drop at the strap ends
=========================

The earlier IR figure (0.05%, second whole sign-off run) fed every met5 strap along its whole
length, because sign-off feeds a net over its block pins when no sources are given. On sky130
the parent can join the straps only at their ends, so we now give sign-off one source at each
strap end and no other. The 248 points come from the repaired layout of routing run int3
through ``scripts/supply_points.py`` and stand in the sign-off configuration's ``[power]``
table.

The power and IR checks ran alone on that layout, with 2 cores:

.. code-block:: text

   signoff run signoff/sambre_snc.toml -D build=BUILD --only power,ir -j 2 --out build/signoff/ir

   PASS  power        5 of 5 items passed, 270 s
   PASS  ir           2 of 2 items passed, 355 s
           note: static, with ideal supplies: VDD at the 124 points of power.sources; VSS at the 124 points of power.sources
   drop/VDD  0.29139 % (at most 3), 5.24 mV at u_buf0_hi.u_macro (951.33, 303.13)
   drop/VSS  0.29933 % (at most 3), 5.39 mV at u_buf0_hi.u_macro (951.33, 303.13)

Here ``BUILD`` is the build folder of routing run int3. The workload gives 114.7 mW, of which
86.1 mW is in the macros: 32.1 mW from their Liberty power and 54.0 mW from the 6 mW per
SRAM that the locked limits add to each of the nine.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - feed
     - VDD
     - VSS
     - worst place
   * - every strap along its length (second whole sign-off run)
     - 0.05%
     - 0.05%
     - not recorded
   * - both ends of every strap, 124 points a net
     - 0.291% (5.24 mV)
     - 0.299% (5.39 mV)
     - the west 512x32 macros' centres; standard cells 4.86 mV at x = 1,305 um

The drop grows toward the middle of the die, where a strap is farthest from both ends. In the
VDD voltage map the standard cells see 2.0 mV on average, at most 1.8 mV within 257 um of
the west and east edges, and up to 4.86 mV in the channel between the two 512x32 macro
columns.
The hand estimate of I R / 8 on one strap (integration notes, section Supply connection) gives
5.9 mV, close to the 5.2 to 5.4 mV found. The budget of 3% is met about ten times over, so the
grid needs no change for it.

Checks and what was not checked
-------------------------------

``make supply-points`` regenerated the list from the same DEF and matched the configuration,
124 points on each net. With one east ``VSS`` point moved by 1 um (1,680.44 to 1,681.44) in a
copy of the configuration, it failed:

.. code-block:: text

   VSS           62            124            124 MISS
   MISS VSS: met5 2563.24, 1681.44 in the configuration, not at a strap end
   MISS VSS: met5 2563.24, 1680.44 at a strap end, not in the configuration
   supply points: MISS

The check's own test inputs (a good layout, a moved point, a strap that stops 40 um short of
the edge, a pin without its wire, a DEF with no straps) gave the expected verdicts, and
``make checks-test`` gave 31 of 31 as expected.

- The lock check had nothing to compare in this run, so it is not a pass.
- Current density is not judged, by sign-off or by an own check.
- The macros' power is an estimate, as the run's note says, and the voltage map gives each
  macro one node, at its centre.
- The straps stop 5.52 um inside the west edge and 5.96 um inside the east edge. An abstract
  that blocks met5 over the whole outline would leave the parent no way to the ends. Extending
  the met5 straps to the die boundary in the next base layout (``-extend_to_boundary`` on the
  met5 stripe) would put the pins on the edge, and the supply points would then move to the
  new ends. This was not built.
