=============================
Engine clock tree and routing
=============================

Six runs took ``cabac_engine`` from placement to GDS. Runs 1, 3, 4, 5 and 6 were signed off whole, and run 6 is
the one that the top is built on.

Run 1
=====

The tree (buf_4 and buf_8 leaves, a buf_16 root, clusters of 8, 100 um between buffers) gave 1.72 to 2.02 ns of
insertion at the slow corner, inside the engine's 2.3 ns share. The first try stopped with the tool's line
``[ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_4``, which ``-dont_use_dummy_load``
cured. Hold repair ran with both corners loaded. Sign-off read::

    fail setup/func/slow_1p08V_125C: -0.083395 ns (at least 0), start_first_mb[7] to first_mb[7]$_DFF_P_/D; 4 of 3863 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.055942 ns (at least 0), u_coder/a_payload[7]$_DFF_P_/Q to u_ctx_mem/u_ctx_ram/u_macro/B_ADDR[6]; 6 of 3862 endpoints miss
    fail rule/M3.d: 40 of 'Min. Metal3 area (um2) = 0.144' at (1243.85, 523.32) in cabac_engine

The start registers hang behind their clock gate, which the tree balanced about 0.1 ns late, so they needed hold
delay that the slow corner could not afford. With both corners in one session the repair picked another reference
register than sign-off does at each corner. The M3.d markers were the east-edge pins, 0.4 x 0.2 um shapes with the
router's via on them.

Runs 2 and 3
============

The fixes: the gates of the input pins' registers take their clock one tree stage higher, repairs run one corner a
session as sign-off does, the nets from input pins to their buffers are left alone during hold repair, SRAM inputs
keep 0.2 ns of hold in the fast session, and pins are 0.8 x 0.2 um. Run 3 rebuilt everything from synthesis in
30 min 42 s. Global route had no overflow (Metal2 34%, Metal3 33%), detailed route ended with no violation after
five passes, and antenna repair took 9 diodes.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 1
     - Run 3
   * - setup, slow
     - -0.083 ns
     - +0.123 ns
   * - hold, fast
     - -0.056 ns
     - +0.024 ns
   * - hold, typical
     - -0.002 ns
     - +0.087 ns
   * - DRC markers
     - 40 (M3.d)
     - 0
   * - cell area
     - 227,571 um2
     - 228,832 um2
   * - power
     - 11.51 mW
     - 11.65 mW

Run 3 also gave clock latency 1.90 ns, skew 0.33 ns, port skew 0.18 ns, clock slew 72 ps, LVS clean, no router
violation, no antenna violation, and a static drop of 0.086% (1.03 mV) against the engine's 1.5% share. The SRAM
inputs carry 132 sg13g2_dlygate4sd3_1 and 306 sg13g2_dlygate4sd1_1, more than the plan's one or two a pin.

What failed in run 3 is function only: the ``errors`` runs of the bench (the bench still expected a B-error slice
to be coded to its end), gate-level simulation of the same runs, coverage and mutants (which cannot run while a
bench run fails), ``rtl`` (the RTL as the tool's Yosys reader reads it), and ``record``. The bench was then brought
to the specification's rule for B errors, and two RTL constructs that that reader elaborated differently were
rewritten (the packer's lane write and the window's entry 0). Not checked here: flat timing with the top and the
antenna ratio of nets that cross the engine's edge, since the abstract carries no antenna data.

Run 4
=====

Two RTL constructs that the tool's Yosys reading elaborated differently from the simulators were rewritten (the
packer's lane write and the window's entry 0), and the engine was rebuilt from synthesis with the same flow. The
whole sign-off passed 27 of 28 checks:

::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
    FAIL  rtl          5 of 6 items passed
            fail registers: 39 of 1768 registers' next states differ from the RTL: u_coder.d_state[0], ...

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 4
   * - setup, slow, func
     - +0.053 ns
   * - hold, fast, func
     - +0.017 ns
   * - clock latency, skew, slew
     - 1.82 ns, 0.52 ns, 78 ps
   * - utilization, routed
     - 54.7%
   * - IR drop
     - 0.085% (1.02 mV)
   * - power
     - 12.06 mW
   * - coverage, lines and branches
     - 99.4%, 98.4%
   * - mutants, all and control
     - 96.7%, 85.0%

The rtl comparison fails behind the 16 ``window_data`` registers, which the RTL reading and the netlist name
differently (``window_data[1][0]`` in the RTL reading, bits such as ``window_data[0][100]`` in the netlist), so the coder registers that they feed are not
matched. The final netlist is proved equal to the synthesized one, and both pass every bench run from every start.
The figures are recorded in ``runs/signoff.csv``.

.. image:: images/engine_run4.png
   :width: 600

Run 5 and its ECO
=================

The forwarding window's registers became packed arrays, after which the tool's RTL reading and the netlist name them
alike. A probe of ``rtl`` on the synthesized netlist passed before the rebuild. Run 5 rebuilt the engine from
synthesis at that RTL (b130ee0, the freeze) in 23 min 31 s on 4 threads, and its whole sign-off passed 27 of 29
checks, ``rtl`` among them (6 of 6). It failed ``slack`` and ``record``::

    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.1256 ns (at least 0), se_data[25] to u_se_input/in_data[25]$_DFF_P_/D;
            28 of 3901 endpoints miss, by 1.239 ns in all

Every failing path starts at a link input (``se_data``, ``init_addr``, ``init_data``, ``start_*``) and runs through
three to six ``hold*`` buffers (buf_1) to a register clocked 0.4 ns after the reference register of the port
budget. The hold repair, which times the fast corner alone, put them there for the 0.0 ns minimum input delay, and
at the slow corner they cost 0.6 to 0.7 ns of the 1.47 ns that the budget leaves.

Our own sessions read these paths about 0.4 ns better than sign-off, for two reasons: the SDC chooses its reference
register when it is read, which in our stages is before any wire parasitics, and sign-off times with 5% OCV. The
ECO stage (``flow/scripts/eco_setup.tcl``, stage 5_4_eco) therefore reads the routed database's extracted
parasitics at both corners, sets the 5% derate and reads the SDC again. It then read the worst path at -0.079 ns.
For every input path under +0.10 ns at the slow corner it takes out the slowest hold buffers while the fast corner
keeps 0.05 ns of hold. It removed 82 buffers, one on each of 82 paths. An incremental global route stopped on the
routed database (``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``), so
the stage routes every signal net again from a new global route. Detailed routing ended with no violation, and
one round of antenna repair (15 nets) routed clean.

The whole sign-off of the ECO's database read setup +0.058 ns and hold +0.026 ns, and failed only ``slack`` (on its
pending row, no longer needed) and ``record`` (the setup slack recorded before the ECO). With the row removed and
the figures recorded again, a second whole run gave::

    PASS  slack        39 of 39 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS cabac_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 5
     - Run 5 with ECO
   * - setup, slow, func
     - -0.126 ns (28 endpoints)
     - +0.058 ns
   * - hold, fast, func
     - +0.020 ns
     - +0.026 ns
   * - hold, typical
     - +0.096 ns
     - +0.106 ns
   * - clock latency, skew, slew
     - 1.80 ns, 0.53 ns, 108 ps
     - 1.81 ns, 0.50 ns, 98 ps
   * - utilization, routed
     - 54.8%
     - 54.8%
   * - IR drop
     - 0.094% (1.13 mV)
     - 0.095% (1.13 mV)
   * - power
     - 12.37 mW
     - 12.35 mW
   * - coverage, lines and branches
     - 99.4%, 98.4%
     - 99.4%, 98.4%
   * - mutants, all and control
     - 93.3%, 85.0%
     - 93.3%, 85.0%

.. image:: images/engine_run5.png
   :width: 600

Run 6
=====

Run 6 rebuilt the engine from synthesis at commit 837e280 in 36 minutes on 4 threads. It changes four things at
once, since each moves the outline, the views or the sign-off figures:

- The RTL's simulation checks wait for reset (commit f2c5ce1). The top's gate-level runs from random start states
  had fired the bit buffer's credit assertion on the first clock edge.
- The outline is sized to the specification's 53%. The floorplan estimate is set to 53.25%, since it runs about
  1% above the placed area, and the engine placed at 52.79% on a die of 1237.44 x 824.04 um (1.020 mm2, goal at
  most 1.025 mm2).
- Our sessions now see the wires as sign-off does. The estimates and the extraction scale the nominal capacitance
  by 1.12 at the slow corner and 0.88 at the fast one, the SDC is read again after every estimate once the tree
  is built, and the repairs after the tree load both corners.
- A repair stage on the routed database (``flow/scripts/route_repair.tcl``, stage 5_4_repair) takes the place of
  the setup ECO. It extracts both corners, repairs design rules, setup and hold, and routes every net again.

With both corners loaded, the hold repair no longer padded the link inputs past their setup budget, so the repair
stage found no hold buffer to take out and only one fanout violation to mend::

    route repair: before
    worst slack max 0.07
    worst slack min 0.05
    route repair: 0 hold buffers to take out
    [INFO RSZ-0035] Found 1 fanout violations.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.

Our final session and sign-off now agree within 5 ps, against 0.4 to 0.6 ns before the corner scaling:

.. list-table::
   :header-rows: 1

   * - Slack
     - Our final session
     - Sign-off
   * - setup, slow
     - +0.08 ns
     - +0.083 ns
   * - hold, both corners
     - +0.05 ns
     - +0.055 ns (fast), +0.231 ns (slow)

The abstract now obstructs the Metal3 strip between the core and the pins, except a lane of 0.42 um beyond each
pin, in which only the engine's wires of other nets are obstructed (``flow/scripts/block_views.tcl``). The top's
wires can then reach a pin only along its own track.

The first whole sign-off of run 6 failed ``bench`` and ``coverage``. It had read a testbench that was being
changed in the working tree and not yet committed. Run again from a clean checkout of the same commit, it gave::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS cabac_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clean checkout had no copy of the locked limits beside it, so ``lock`` did not apply there. It passes in the
main checkout, and in CI.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 5 with ECO
     - Run 6
   * - setup, slow, func
     - +0.058 ns
     - +0.083 ns
   * - hold, fast, func
     - +0.026 ns
     - +0.055 ns
   * - clock latency, skew, slew
     - 1.81 ns, 0.50 ns, 98 ps
     - 1.85 ns, 0.32 ns, 83 ps
   * - die
     - 1246.08 x 831.60 um
     - 1237.44 x 824.04 um
   * - utilization, placed and routed
     - 51.9%, 54.8%
     - 52.8%, 55.6%
   * - IR drop
     - 0.095% (1.13 mV)
     - 0.115% (1.38 mV)
   * - power
     - 12.35 mW
     - 12.17 mW
   * - coverage, lines and branches
     - 99.4%, 98.4%
     - 99.4%, 98.8%
   * - mutants, all and control
     - 93.3%, 85.0%
     - 96.7%, 90.0%

The figures in ``runs/signoff.csv`` were not recorded again; ``record`` found them within its 2% of run 5's.

.. image:: images/engine_run6.png
   :width: 600

Run 6 signed off again
----------------------

Top run 19b's levels check refused engine route 6's report of 837e280, whose inputs include the top's RTL, which
changed after it (7eb61d0, 7802fa8), and the bench, which gained the fab_reset test. The engine's whole sign-off
was run again on the same database, from a worktree of f23f8bc with the cached build::

    SIGNOFF PASS cabac_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures did not move (mutants 96.7% and 90%, power 12.17 mW, 9,391 synthesized cells). Its report now stands
where the top's configuration reads it; no top run has been judged against it yet.

Run 7
-----

Run 7 is the engine of ``make signoff`` from a clean checkout of 387ebe7 with an empty build, on 8 threads (the
release rehearsal, logs in ``build/signoff/all``). Its inputs are those of HEAD: no engine script, constraint or
RTL file changed after 387ebe7. It differs from run 6, which the main build had kept: run 6's stages were made
before two shared scripts changed (flow/scripts/stage.tcl and flow/scripts/detail_place.tcl, whose stamps no
longer matched), and the top's runs 19 to 22 had been built on run 6's views. The engine flow took 24 min 44 s
and its whole sign-off 31 min 50 s::

    SIGNOFF PASS cabac_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - run 6 (837e280)
     - run 7 (387ebe7, empty build)
   * - setup, slow corner (sign-off)
     - +0.083 ns
     - +0.068 ns
   * - hold, fast corner (sign-off)
     - +0.055 ns
     - +0.054 ns
   * - clock skew, latency (sign-off)
     - 0.32 ns
     - 0.31 ns, 1.876 ns at the slow corner
   * - IR drop
     - 0.115%
     - 0.115% (1.38 mV)
   * - power
     - 12.17 mW
     - 12.175 mW
   * - die, cell area
     - 1.020 mm2
     - 1.0197 mm2, 232,499 um2 of cells
   * - coverage, mutants
     - 99.4%, 98.8%; 96.7%, 90%
     - 99.4%, 98.8%; 96.7%, 90%

``record`` found the figures in ``runs/signoff.csv`` within its 2%. Every top run from run 23 on is built on run 7's
views.
