===============================
Quad: B1 ECO trial on A0 layout
===============================

The B1 ingest override was applied by ``eco/b1/b1_eco.tcl`` to the first
routed A0 quad database (flow of commit 9d92db4, before the port buffers of
the timing repair stage), with ``make eco-b1
ECO_B1_BASE=<that database>``. A0 itself was not changed. The RTL change is
``eco/b1/quad_b1.patch``, applied by make to a copy of the sources.

The ECO adds one scan flop for the registered flag, its driver and the
override gates ahead of the age matrix's grant terms. The flag flop is placed
on an existing clock leaf (``clknet_leaf_39_clk_core``) and spliced into scan
chain 0 ahead of ``u_bank0/granted[4]``. Unchanged cells are locked while the
new ones are legalized, and only the nets of new cells are rerouted.

The first attempt wrote the database after RC extraction, which drops the
detailed router's patches. With the database written ahead of extraction the
ECO routed clean.

.. table:: B1 trial against A0

   ====================================  ===========  ===========
   Figure                                A0           B1
   ====================================  ===========  ===========
   Cells added, moved, removed           \-           26, 0, 0
   Nets rerouted                         \-           54
   Route DRC                             0            0
   WNS, TNS, slow (ps)                   +58.5, 0     +58.7, 0
   Hold WNS, fast (ps)                   +7.8         +7.8
   Grant loop slack, slow (ps)           +246.8       +246.7
   Hold of the new scan hop (ps)         \-           +22.7
   Scan chain lengths                    2242, 2241   2243, 2241
   ====================================  ===========  ===========

The loop slack is unchanged because the worst loop path runs from the queue
heads' bank registers, not through the age bits that the override gates. The
worst path from the flag flop has 309 ps of slack. The 26 cells stay well
inside the limit of 300 cells added or moved per quad.

Checks that were run on the B1 result:

- the grant trace of all 20 testbench runs against the B1 reference model, no
  difference (the same logs differ from the A0 model in 14 runs, so the
  override is exercised),
- equivalence of the ECO netlist with the B1 synthesis (``make eco-b1-equiv``),
  5,345 points proven,
- the scan shift simulation on the ECO netlist and its chain list,
- ``signoff`` groups ``frozen``, ``equiv`` and ``slack`` from a draft B1
  configuration (26 added, 0 moved, 0 removed, 0 resized).

Each check was seen to fail on a bad input: with the flag's inverter replaced
by a buffer, equivalence leaves 351 points unproven, and the A0 sources fail
all 8 quad runs against the B1 model.

Not done: GDS, views and a whole ``signoff`` run of B1, and the B1
configuration in ``signoff/``. The equivalence reference is the B1 synthesis,
not the RTL, and it assumes equal start states for the flops without reset.
The ECO script finds its cells by name, so a rebuilt A0 with other names stops
it with an error. The specification's spare cells beside the arbiter are not
in the A0 database; the ECO cells were legalized within 1 um of their ideal
places, 5 to 15 um west of the floorplan's ECO room.
