Phase unit resets, run reset_2_1
================================

The sign-off's mutant check at its default draw leaves two control survivors
in the phase unit (run int_mut_pce, 28 of 30 over all modules and 18 of 20 in
control logic):

.. code-block:: text

   104,control,survived,,rtl/pce_divider.sv:27: u_phase.u_divider.count is never reset
   110,control,survived,,rtl/pce_phase.sv:200: u_phase.request_return is never reset

Both flops reach their reset value through their own logic during the
reset. The count keeps counting down, because no period starts while the
core is in reset, and it is 0 within ten core edges. ``request_return``
copies ``request_wait``, which the reset holds at 0, so it is 0 after the
first edge. A core reset lasts at least 400 ns, 48 edges at 8.333 ns, so
every result at the ports stays the same and the locked testbench cannot
see either mutant.

Check
-----

``make reset-check`` asserts rst_core_n in the middle of the phase unit's
work and compares every register that the unit and its divider reset with
its reset value. Its testbench drives pce's ports, keeps a divider run
going every 20 frames and keeps reading and rewriting the sine table, and
reads the registers by hierarchical reference. It resets the core 27 times,
once at each target state (the count at each of 10 to 1, each of the 16
flags at 1, and a divider run with a table request in flight). Each
mutant is planted as a patch of a copy of ``rtl/`` that removes only the
flop's asynchronous reset and keeps its next-state logic, as the mutant
check does. The patches and their expected messages are listed in
``tests/reset/faults.toml``.

.. list-table:: Runs of make reset-check at 8.333 ns
   :header-rows: 1

   * - run
     - simulator
     - RTL
     - result
   * - reset_check
     - two-state
     - as committed
     - RESET PASS: 27 resets, 1406 register checks, 239 frames, every
       register away from its reset value at some assertion
   * - reset_faults
     - two-state
     - count_never_reset.patch
     - RESET FAIL, 129 errors at 20 of the 27 resets
   * - reset_faults
     - two-state
     - request_return_never_reset.patch
     - RESET FAIL, 6 errors at the 6 resets that came while the flag was 1
   * - reset_check_4s, reset_faults_4s
     - four-state
     - as above
     - the same results as in two states
   * - reset_check_2_1
     - two-state, at 8.333 and 6.944 ns
     - as committed, and each patch
     - RESET PASS at each period (1,406 and 1,672 register checks); both
       patches caught at each

The first misses of the two patched copies read:

.. code-block:: text

   RESET FAIL at 53882.110 ns: u_phase.u_divider.count is 10 at the assertion, reset value 0
   RESET FAIL at 53888.444 ns: u_phase.u_divider.count is 9 during the reset, reset value 0
   RESET FAIL at 53882.110 ns: u_phase.request_return is 1 at the assertion, reset value 0

.. list-table:: Mutants 104 and 110 before and after the check
   :header-rows: 1

   * - check
     - before
     - after
   * - sign-off mutant check, default draw (runs int_mut_pce and
       reset_mutants)
     - survived
     - survived, since the check runs the testbench's runs alone
   * - ``make reset-check``
     - no such check
     - caught

Run reset_mutants repeated ``signoff run signoff/pce.toml --only
design,bench,mutants`` on this tree, whose RTL and testbench are those of
int_mut_pce. It caught 28 of 30 and 18 of 20 again, with survivors 24 and 31
in the clock entry and 104 and 110 as above:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 432 s
           note: survivor 104 (control): rtl/pce_divider.sv:27: u_phase.u_divider.count is never reset
           note: survivor 110 (control): rtl/pce_phase.sv:200: u_phase.request_return is never reset

The testbench is unchanged and passed ``signoff lock`` (run reset_lock, 3
of 3).

Can a run at the ports show them?
---------------------------------

No run at the ports can, whatever the length of the reset, and the
reasoning below is from the RTL alone.

The divider's count, quotient and remainder reach only the phase unit's
step sums, and a sum is used only at a step that is not a period's start
(step_sums_current). The detector raises mark_in_period only together with
mark_start, and the core reset clears both, so the first step after any
reset is a period start. That start loads the count with 10 and clears the
quotient and the remainder in the same edge whatever they held, and from
there the mutant's divider follows the design's. Before that start the
count only counts down, and the flops it opens are loaded again after the
start before any step reads them.

``request_return`` drives ``sine_done``, which the reset holds at 0, and
the table word's load enable. The internal core reset lasts at least two
core edges after rst_core_n rises (its synchronizer), and at the first of
them ``request_return`` copies ``request_wait``, which the reset clears. A
stray load of the table word in that edge is overwritten before any use,
because the word loads at the second edge after every sample's read and
every request's read (table_capture).

The sign-off's mutant check tries to prove a survivor equivalent before it
counts it. For both mutants its proof log in run signoff_8 (mutants, proofs
104 and 110) ends without a verdict, so both stay survivors. A bench that
reads registers inside the design, as this check does, cannot be one of
the sign-off's benches, which reach the design only at its ports. Three
routes were therefore tried for these two mutants: the locked runs with
their core resets, which pass with either mutant planted (run
reset_mutants); this check at the registers, which catches both at both
grades; and the search above for an effect at the ports, which finds none.
The control bar of release 2.0 (19 of 20 at the default draw) is not met,
and the item stays open as ``mutants-control`` in ``signoff/pending``.

What was not checked
--------------------

- The check runs in WIDE, at 8.333 and 6.944 ns (run reset_check_2_1),
  with one set of clock phases. PREC, test mode and a reset during a mode
  switch were not run.
- The equivalence above is reasoning from the RTL, not a proof.
- Only the core reset is asserted. A fabric reset, or both together, was
  not run, and neither resets the phase unit.
- Registers without a reset (the step sums, the quotient and remainder, the
  table word and the issue data) are not checked, because they have no
  reset value.
- The check does not count in the sign-off's mutant check. It runs in
  ``make ci``.
- No netlist was simulated.
