pce_long's RTL and netlist, release 2.2
=======================================

pce_long is built from pce's sources with the define ``PCE_LONG``, which its
design file ``design_long.json`` gives. Under the define the DELAY field, the
delay line's write pointer and read address and the detector's fill count are
ten bits wide, DELAY is clamped at 960, the three delay SRAMs are
RM_IHPSG13_1P_1024x64_c2_bm_bist behind ``rtl/pce_sram_1p_1024x64.sv``, and
ID reads 0x50434C01 from revision cells of its own. The instance names stay
pce's. ``make synth PCE_VARIANT=long`` writes the netlist into
``build/pce_long/synth`` at the 120 MHz grade.

pce's netlist
-------------

The derivative must not move pce. Every expression of pce's RTL keeps its
text, and where pce_long needs another expression (the DELAY write and its
two read-backs, and the clamp at 960) the two forms stand in an ``ifdef``
block. Declarations take their width from the package's ``DELAY_BITS``. pce's
netlist at 6.944 ns was synthesized before the change and again with the
changed RTL and rules (run synth_pce_2_2):

.. code-block:: text

   before (dcce1e1)  4435de9ee7a67dbc3093596100efbd010916db8ab32da2914ebb98b531c061f7  build/pce/synth/pce.v
   after             4435de9ee7a67dbc3093596100efbd010916db8ab32da2914ebb98b531c061f7  build/pce/synth/pce.v

pce's equivalence with its RTL passes on the changed rules, and its revision
check still reads 0x50434520.

The sign-off's mutant check on pce draws the same mutants with the same
verdicts before and after (run mutants_base_2_2 on dcce1e1 and run
mutants_pce_2_2): 28 of 30 over all modules and 18 of 20 in control logic,
with survivors 104 and 110 as in release 2.1. Only the line numbers of the
mutants below an ``ifdef`` block moved, and two caught mutants were first
caught by another run.

pce's layout was then built again from that netlist with ``make final
PCE_WIDE_PERIOD=6.944`` on eight layout threads, through every layout stage
to the merged GDS in 4 minutes 46 seconds (run layout_pce_2_2). Its DEF
and GDS equal release 2.1's recorded hashes (``runs/release_2_1.sha256``):

.. code-block:: text

   d083a3204e4952643b6e16bc5315c700f7985575e9168f43bf8ea10b6844480a  pce.def
   b23b079deefca33570bbe4b978f6ac7763ec04ba977e9cd9cbb103c03115fd4c  pce.gds

pce_long's netlist
------------------

Run synth_long_2_2 synthesized pce_long at 8.333 ns. For a like comparison,
pce was also synthesized at 8.333 ns into a scratch folder. Registers are
from the synthesis log's FLOW-040 line, the rest from ``summary.txt``.

.. list-table:: Synthesized netlists
   :header-rows: 1

   * - figure
     - pce, 6.944 ns (laid out)
     - pce, 8.333 ns
     - pce_long, 8.333 ns
   * - cells
     - 33,558
     - 33,596
     - 33,557
   * - buffers
     - 1,983
     - 2,281
     - 2,165
   * - cells without buffers and ties
     - 31,573
     - 31,313
     - 31,390
   * - registers
     - 8,932
     - 8,932
     - 8,940
   * - standard cell area (um2)
     - 672,101.7
     - 671,872.0
     - 671,494.2
   * - macro area (um2)
     - 722,560.4
     - 722,560.4
     - 1,064,091.6
   * - black boxes
     - 1 (u_config.u_revision)
     - 1
     - 1

The eight more registers are one DELAY bit in each of the four bank copies
and in ``cfg_delay``, and one bit each of the write pointer, the read address
and the fill count. The macro area grows by 341,531 um2, three times the
larger SRAM's 0.114 mm2. ``make synth-repeat PCE_VARIANT=long`` gives the same
netlist again.

The delay read keeps pce's two-cycle multicycle. Timed on the synthesized
netlist in WIDE at the slow corner, with ideal clocks and no wires, the read
from ``u_delay0.macro`` into ``u_delay_line.read_low[0]`` has this slack:

.. code-block:: text

   pce_long  7.636 ^ u_delay0.macro/A_DOUT[0] (RM_IHPSG13_1P_1024x64_c2_bm_bist)   8.575 slack (MET)
   pce       6.739 ^ u_delay0.macro/A_DOUT[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)    9.472 slack (MET)

Equivalence and revision
------------------------

``make equivalence PCE_VARIANT=long`` proved the netlist equal to the RTL
with the define, six SRAM boxes compared at their pins (run
equiv_long_2_2). Two bad inputs fail as they must: a copy of the netlist with
revision bit 0 moved to its low cell ends NOT-EQUIVALENT with exit code 1,
and the reference without the define does not elaborate, because
``rtl/pce.sv`` then asks for the 512x64 wrapper that pce_long's files leave
out.

``make revision-check PCE_VARIANT=long`` on the netlist (run
revision_long_2_2):

.. list-table::
   :header-rows: 1

   * - netlist
     - ID read
     - expected
     - result
   * - as it stands
     - 0x50434c01
     - 0x50434C01
     - REVISION PASS
   * - bit 0 moved
     - 0x50434c00
     - 0x50434C01
     - REVISION FAIL
   * - bit 0 moved
     - 0x50434c00
     - 0x50434C00
     - REVISION PASS

pce's own runs on pce_long
--------------------------

Before pce_long's vectors existed, its RTL ran the sign-off's bench with
pce's twelve runs at 8.333 ns (run smoke_long_2_2, a scratch configuration).
Every run fails, as the derivative's different ID and DELAY field predict.
The errors shown are the ID words, the configuration run's DELAY read-back
(0x00000200 where pce reads 0) and the limits run's packets after its clamp.
The testbench stops printing after 20 errors, and the queue_full and
reset_handshake runs reach that count on ID words alone, so their later
packets were not seen. The workload runs' result packets all match, so the
1024x64 wrapper returns every delayed frame in time at 8.333 ns.

The delay line's three planted faults were applied to a copy, and the
sign-off's bench ran its two workload runs with pce's vectors at 8.333 ns
(run faults_smoke_2_2, a scratch configuration). Each fault fails beyond the
one ID word that the copy without a fault fails on:

.. list-table::
   :header-rows: 1

   * - fault
     - workload_wide
     - workload_prec
   * - delay_read_early
     - read_capture assertion
     - read_capture assertion
   * - delay_read_early_unchecked
     - result packets wrong from the first one (20 errors)
     - the ID word alone
   * - delay_read_after_write
     - access_spacing assertion of ``u_delay0``
     - access_spacing assertion of ``u_delay0``

The early capture without its assertion passes in PREC, where the core
clock's 12.207 ns period leaves the 8.4 ns output time inside one cycle, and
fails in WIDE, as at pce's 144 MHz grade.

pce_long's own runs
-------------------

The model's vectors for pce_long (commit ce509f9 of the model's work, with
the comparison that follows it) were applied to a scratch copy of this tree
and judged by the sign-off there. No RTL change was needed.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - result
   * - long_bench_2_2
     - design, bench
     - design 14 of 14, bench 18 of 18: all twelve runs with
       ``+vectors=tests/cases/long`` pass at 8.333 ns, 12 and 40 cycles a
       frame
   * - long_faults_2_2
     - faults
     - 3 of 3 caught in workload_wide: delay_read_early by
       ``read_capture``, delay_read_early_unchecked by the packets (20
       errors), delay_read_after_write by ``u_delay0.access_spacing``
   * - long_mutants_2_2
     - coverage, mutants (with the clock gate runs of
       ``tests/cases/long/gating``)
     - lines 100%, branches 91.3%; mutants 28 of 30 and 18 of 20, with
       the same four survivors as pce (24, 31, and the phase unit's
       resets as 105 and 111)

Open
----

- The runs above need the model's vectors in the tree. Without them the
  design check fails (``1 named files do not exist: tests/cases/long``).
- Gate-level runs, equivalence in the sign-off and everything after
  synthesis wait for pce_long's layout.
- The project's testbench runner takes no defines from the design file and
  is locked, so it cannot run pce_long's RTL. The sign-off's bench runs it.
- ``signoff/pce_long_power.toml`` holds no feed points until pce_long's final
  layout writes them, so its rebuilt and IR items fail until then.
- The view list of the layout does not yet choose the SRAMs by part.
  Synthesis, its timing and the equivalence take the SRAMs that the design
  file names instead.
- In pce_long, four constants of pce's text (``9'd0`` once and ``9'd1``
  three times, in ``pce_config.sv`` and ``pce_config_bank.sv``) are widened
  to ten bits. Verilator's lint reports them as WIDTHEXPAND warnings, and
  their values are right.
