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

What was not checked
--------------------

- The check runs in WIDE at 8.333 ns alone, with one set of clock phases.
  PREC, the 144 MHz grade, test mode and a reset during a mode switch were
  not run.
- Only the core reset is asserted. A fabric reset, or both together, was
  not run, and neither resets the phase unit.
- Registers without a reset (the step sums, the quotient and remainder, the
  table word and the issue data) are not checked, because they have no
  reset value.
- The check is not part of ``make ci`` and does not count in the sign-off's
  mutant check.
- No netlist was simulated.
