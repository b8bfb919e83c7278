Functional ECOs
===============

A functional ECO changes a signed-off layout without a new place and route. We start from the
routed database that ``make finish`` rebuilds, copy in the logic of the changed registers and
route only the nets that the change touched. The release's RTL, model and bench stay frozen
while the ECO is under way, so the change is kept here as patches against them, in a folder
named after the ECO (``eco2`` for ECO 2). Every ECO target takes that name as ``ECO_NAME``.
ECO 3, the charge floor of release 4.1, is under way in ``eco3``. ECO 2's folder and sign-off
configuration stay at release 2.1 (commit 8ecc9db), and from release 3.0 its change is part of
the RTL.

Contents of a folder
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - file
     - contents
   * - ``*.patch``
     - the change, against ``rtl/``, ``model/`` and ``tb/`` of the release that it patches,
       applied with ``patch -p1`` in the order of their names
   * - ``design.json``
     - the design file of the patched design, whose sources lie under ``build/<name>/src``
   * - ``mutants.txt``
     - mutants of the new logic, one a line as ``FILE|ORIGINAL|REPLACEMENT|NAME``, where FILE
       is relative to the patched sources and ORIGINAL occurs exactly once in it
   * - ``runs.txt``
     - optional, bench runs that ``eco-mutants`` adds to those of ``design.json``, one
       plusargs entry a line (``#`` starts a comment)
   * - ``settings.mk``
     - optional, the ECO's make settings: ``ECO_METAL_ONLY = 1`` for an ECO made from the
       layout's spare cells alone, ``ECO_PATCH_OPTIONS`` for the patch script,
       ``ECO_SPARE_BAR`` for mapper cells to leave out, and ``ECO_REPAIR_ROUNDS`` with
       ``ECO_REPAIR_SLACK`` (margin in ps) and the other ``ECO_REPAIR_*`` settings of
       ``flow/eco.mk`` for the timing repair of a metal-only ECO, and ``ECO_HOLD_MARGIN``,
       ``ECO_HOLD_REACH`` and ``ECO_HOLD_ENDS`` for its hold repair

Running an ECO
--------------

.. code-block:: sh

   make eco ECO_NAME=eco2 ECO_THREADS=4
   make equiv-eco ECO_NAME=eco2
   make eco-mutants ECO_NAME=eco2

``make eco`` runs ``eco-rtl``, ``eco-synth``, ``eco-patch`` and the stage in turn, and writes
everything under ``build/<name>/``. The layout, with the flow's final report, GDS and a picture
of the touched area, is in ``build/<name>/pnr/results/asap7/spv_slice/<name>/``. The patch is
found by random simulation of the routed netlist against the synthesized patched RTL, so
``equiv-eco`` must pass before the result is trusted.

The name must be a letter followed by letters, digits or underscores, because it prefixes the
new cells and nets (``eco2_net...``, ``eco2_held_...``) and the new fillers (``ECO2_FILLER_``).
An ECO on a layout that already holds another ECO needs a name of its own, because equal
prefixes would give two cells the same name.

Metal-only ECOs
---------------

With ``ECO_METAL_ONLY = 1`` the stage adds no cell. The patch's logic is written as a module
(``build/<name>/spares/patch_logic.v``), mapped by synthesis onto the cells that the spare kinds
stand for, and each mapped cell takes the free spare nearest its connections, of its own kind or
of a wider kind with joined or tied inputs. A spare flop that becomes a register gets an OA21 scan
mux, an OR of the inverted scan enable and the chain, and the clock leaf of the chain flop that it
goes ahead of. The assignment then moves and swaps spares to cut the estimated lateness, from
the start layout's arrivals (``flow/eco_arrivals.tcl``). ``flow/eco_spares.tcl`` connects the
spares and reroutes the touched nets. With ``ECO_REPAIR_ROUNDS`` above 0 it then repairs the
routed patch (``flow/eco_repair.tcl``): free spares wired as buffers in front of a loaded net's
sinks, and cells of the patch moved to nearer spares of their form, each try routed, extracted
and timed, and kept only if setup and slew improve without hold getting worse. It writes each
try to ``repair.log`` and the paths left under the margin to ``repair_paths.rpt`` beside the
database, and fails if any start cell was added, removed, resized or moved. ``make
eco-spare-cells`` lists the spares used and those still free. ECO 2
(``runs/eco2.rst``) was made this way, on release 2.0's spares. The chain order that the stages
read is the routed one (``make scan-order``).

From release 3.0 the spare groups hold scan flops (SDFHx1), a BUFx4f, inverting gates and a
tie-high (specification, Spare cells). ECO 3 brought the stages up to that mix:

* The spare flop kind comes from the group's contents (``ECO_SPARE_FLOP``). A scan flop needs no
  mux, OR or scan-enable inverter: it takes its neighbour's scan input, scan enable and clock
  leaf on its own pins and drives the neighbour's scan input, so the data goes straight to D.
* A new register that loads with registers of the start layout (a held copy beside an existing
  working register, say) hangs on their gated clock leaf and goes into the chain ahead of one of
  them, so it needs no enable mux. A gate with fewer registers than new ones takes several in a
  row ahead of the same neighbour.
* The mapping knows the new kinds (NAND2, AOI21, OAI21, AOI22, AO22, BUFx4f) and their joined
  forms, the repair takes BUFx4f, AO22 and OA211 as buffers, and the scan check reads the new
  kinds wired as buffers or inverters.
* ``--rewire`` in ``ECO_PATCH_OPTIONS`` first looks for one net of the start layout that, driven
  by a new net, gives the changed registers their new next state in every simulation. The net's
  loads then move to its own value ANDed or ORed with one new net where that serves, so the
  registers behind it keep their cones. ECO 3's floor enters the readout's emit condition at one
  net, which 280 registers follow.
* A net of the start layout that loses every load to the patch leaves its driver's output open,
  as a free spare's is (``unloaded_pins.txt`` beside the database).
* ``ECO_HOLD_MARGIN`` raises the ends under that hold slack with a free spare as a delay in front
  of the end, for ends on the patch's paths and those named in ``ECO_HOLD_ENDS``, taken within
  ``ECO_HOLD_REACH`` um and kept only where the end's own setup stays at the margin.
* Cells that drive a reconnected pin of the start layout take their spares first.

The timing-driven assignment still models wires and levels only roughly and does not know the
required time of each reconnected pin, which the run record of ECO 3 lists as a weakness.

Signing off
-----------

An ECO is signed off by a configuration of its own in ``signoff/``. It includes the frozen
table that the stage writes to ``build/<name>/pnr/frozen.toml``, with the unloaded clock buffers
that were removed and the new registers as its only exceptions, and the ECO's bounds on cells
added, cells moved and nets rerouted. A committed copy of the table is compared with the one
just built. Once the change is folded into the RTL, the folder and that configuration leave the
tree, and the run record stays in ``runs/``. ECO 1 (``runs/eco1.rst``) was done this way.
