pce metal-only changes
======================

A metal-only change alters the block's function or its revision byte by
changing metal and vias alone. It uses cells that the base layout already
holds, such as the spare gates, the spare antenna diodes and the revision
cells, and it moves no cell. The stage that makes such a change works on a
copy of a final layout. It reconnects the pins that a change file names,
routes the nets whose connections changed, and leaves every other net's wires
exactly as the base has them, the clock trunks and the clock entry's own wires
included. The result is a DEF, a netlist and a GDS in a folder of their own,
which the sign-off's frozen check then compares with the base.

Running the stage
-----------------

You give the stage the folder of a final layout, a change file and a folder
for the result:

.. code-block:: sh

   make metal-eco ECO_BASE=build/pce/final ECO_CHANGE=tests/cases/eco_standin.toml \
     ECO_OUT=build/eco_standin

The base folder must hold ``pce.def``. The stage copies it into the result
folder as ``base.def``, and reads only that copy. On the pce block the stage
takes under a minute on four threads, of which routing takes under 15 s
(run eco_trial_1). The result folder then holds these files:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``base.def``, ``change.toml``
     - the copies that the stage read
   * - ``pce.def``
     - the changed layout: the base DEF with the changed nets' statements in
       place of their own
   * - ``pce.v``
     - the changed netlist, without fill cells
   * - ``pce.gds``
     - the changed DEF merged with the cells' and SRAMs' layouts, as for the
       final stage
   * - ``figures.txt``
     - the base's SHA-256, wire length and vias of each changed net before and
       after, the wiring parts kept, the layers drawn anew and the routing
       time
   * - ``nets.txt``
     - the routed, padded and removed nets and every edit made
   * - ``route.log``, ``check.log``, ``drc.rpt``, ``antenna.rpt``
     - the logs and reports of the routing and the check session

The change file
---------------

A change file is TOML. Each ``[[cut]]`` takes a pin off a net, and each
``[[make]]`` puts a pin on a net. The stage makes every cut before the first
make, so a pin that moves to another net appears in both lists.

.. list-table::
   :header-rows: 1

   * - key
     - meaning
   * - ``cut.pin``, ``make.pin``
     - the pin as ``INSTANCE/PIN``, with names as the DEF writes them
   * - ``cut.net``
     - the net that the pin is on in the base; the stage stops if it is on
       another
   * - ``make.net``
     - the net that the pin joins
   * - ``make.new``
     - ``true`` where the net does not exist yet and the stage must create it
   * - ``make.pad``
     - the pin of a cell of the same master whose pad the new net takes over,
       as ``INSTANCE/PIN``; needs ``new``
   * - ``reroute``
     - ``true`` to route the changed nets from scratch rather than mend their
       wires
   * - ``title``, ``reason``
     - free text

A net that the cuts leave with no connection is removed together with its
wiring, such as the Via1 and Metal2 pad of an unused revision cell whose pin
now joins a revision bit's net. The cell of the pair that the bit leaves gets
a net and a pad of its own through ``pad``, so that the pair looks as the
base draws an unused cell. The pad is copied from the model pin in the base,
mirrored to the new cell's orientation, before any edit is made, so the model
may be a pin that the same change moves.

A new revision byte is therefore not a Metal2 edit of each pair. The stage
moves the bit's pin from one cell of the pair to the other and reroutes the
changed nets on whatever layers the router picks. In the trial the revision
nets were mended on Metal1 to Metal4 (run eco_trial_1), so you must expect a
revision change to renew more masks than Metal2 and Via1. A change with long
new nets renews more still: release 1.4's change drew anew on every layer
from Metal1 to Metal5 (run change_6).

Use single quotes for names with escaped characters, such as
``'u_lanes.u_retire.queue_write_data\[38\]'``, so that TOML keeps the
backslashes.

How the wires are held
----------------------

The detailed router can move wires that stand in its way, even those of type
FIXED and those of dont_touch nets (sign-off closing notes, ECOs). The stage
therefore turns the wires of every net that the change does not touch into
special wiring, shape by shape, which the routers treat as fixed metal. The
routing session's own copy of the held nets is thrown away afterwards, and
the stage builds the changed DEF from the base DEF's text, replacing only the
statements of the changed nets.

The changed nets are routed with timing off, on Metal1 to Metal5 as the route
stage does. Each first keeps its own wires, and the router mends only what no
longer fits its pins, so that the change stays on the layers near the edits.
Where that fails, for example because a net's old wire still covers a pin
that another net now needs, the nets that lost a pin are routed from scratch
and the others mended, and if that fails too, all changed nets are routed from
scratch. ``reroute = true`` in the change file routes them from scratch at
once. ``figures.txt`` lists the layers that the change has drawn anew, which
are the masks that a change of the base would have to renew.

After routing, every changed net is checked against the antenna rules. The
router first bridges what it can by changing layers. A net that still breaks
the rules is given the nearest spare antenna diode (``spare_*_antenna*``)
whose pin is open or on a spare tie net, and is routed again, for at most
three rounds.

What the stage checks
---------------------

The stage fails, and leaves no ``pce.def``, where any of these checks fails:

- The routing session ends with no violation of the router's rules and no
  wiring fault on a routed net.
- The hold check compares the changed DEF with the base, statement by
  statement. Everything outside the net sections (cells, placements, fill,
  pins, rows, tracks) must be equal line for line, every net that the change
  does not list must be equal byte for byte, and each changed net must
  connect exactly the base's pins with the edits applied. Before the real
  comparison it plants four faults in a copy (a moved wire, a lost
  connection, a moved cell and a moved pin) and requires each to be found.
  A spliced DEF that fails is kept as ``spliced.def.rejected``.
- A second session reads the changed DEF and runs the router's checker over
  each changed net's area, a micron beyond its wires, the antenna check on
  each changed net, and the wiring check for opens, dead ends and rings on
  each routed net. A pad is a dead end by design and is not counted.

The stage does not time the change. Where a change adds a gate to a path,
time the changed netlist before you release it.

Signing off a change
--------------------

A change has a sign-off configuration of its own with the base's limits, a
``[frozen]`` table against ``base.def`` for the base layers, pins, pin order
and outline, and goals that hold cells added, removed, resized and moved at
0 and the rerouted nets at the change file's count. Release 2.0's trial
change is the example: ``signoff/pce_trial.toml`` judges the folder that
``make trial-layout`` writes (``build/trial``), ``make trial-signoff`` runs
its frozen, equiv, rtl, routing and lvs checks (``TRIAL_ONLY`` adds drc),
and ``make trial-slack`` compares its slack with the base's sign-off
(``runs/trial_2_0.rst``). Give each run an ``--out`` of its own:

.. code-block:: sh

   signoff run signoff/pce_trial.toml --only frozen --out build/signoff_trial/frozen
   make entry-compare ENTRY_REFERENCE=build/trial/final/base.def ENTRY_LAYOUT=build/trial/final/pce.def

The clock entry's own wires must then equal the base's, which
``make entry-compare`` shows with ``ENTRY_LAYOUT`` set to the changed DEF.
For a change of the revision byte, ``make revision-check`` reads the ID from
the changed netlist. On release 2.0's base the trial read 0x50434511, and on
release 2.1's base it reads 0x50434521 (run trial_2_1b). ``trial/change.toml``
is written by ``make trial-change`` from release 2.1's final layout. On that
base the spacing count's clear has no net of its own: the common source of
its flops is the decode's complement, a NAND output, and a change file that
took it as the clear failed the equivalence and rtl checks on all 16
sequence-number bits. ``TRIAL_CLEAR`` therefore names the inverter's output
after it (``_09496_``), which is high in a write of SPACING_COUNT, and with it
equiv and rtl pass:

.. code-block:: sh

   make revision-check REVISION_NETLIST=build/trial/final/pce.v REVISION_FLIP= REVISION_EXPECT=0x50434521
