Surviving mutants
=================

Surviving slice mutants
-----------------------

The mutant draw of the slice's sign-off (``signoff run signoff/rs_slice.toml
--only design,mutants``) leaves three survivors. The testbench catches the
other 47 of the 50 mutants, which meets both bars. The three survivors sit in
the multiply and accumulate array, and each inverts one bit of a product in
every multiply.

.. list-table:: Survivors of the draw (default seed)
   :header-rows: 1

   * - Draw
     - Change reported
     - Bit of the stripe word
   * - 2
     - ``rtl/rs_slice_lanes.v:69``, ``u_lanes.product[438]`` inverted at pin B of the ``accumulator ^ product`` XOR, behind the product register
     - 438 (row 1, lane 22, bit 6)
   * - 8
     - ``rtl/rs_gf_mul.v:20``, bit 6 inverted at pin A of the XOR that adds ``term[39:32]`` in ``u_lanes.g_lane[6].u_row0``
     - 54 (row 0, lane 6, bit 6)
   * - 10
     - ``rtl/rs_gf_mul.v:20``, ``u_lanes.g_lane[18].u_row1.product[6]`` inverted
     - 406 (row 1, lane 18, bit 6)

Why no test catches them
~~~~~~~~~~~~~~~~~~~~~~~~

A stripe word is the XOR of its contributions, so an inverted product bit
inverts the same bit of the word once for each contribution. A word leaves the
slice only from the step that completes it. A written page completes each
parity word with its eighth data fragment, and a degraded read completes each
word with the eighth survivor of its pattern, so the inversions cancel in every
word that reaches a pin. The partial words in the stripe buffer and the forward
register do differ, but none of them is ever driven out. A test could only show
these mutants with a pattern entry that lists an odd number of survivors, which
the interface specification forbids (section "Page layout and coding") although
the engine does not check it.

What is proven
~~~~~~~~~~~~~~

``make mutant-proof`` proves, for each survivor, that the mutated slice drives
the same ``north_rd_data``, ``south_out_data`` and ``scan_out`` as the slice in
every cycle, for every input sequence that keeps the rules below. The mutated
copy is made by Yosys's ``mutate`` pass at the cell, pin and bit that the draw
reports (``tests/cases/slice_mutants.csv``). Both copies read the same RTL
through ``read_slang``, as the draw does. The wrapper
``tests/mutants/slice_mutant_proof.v`` gives them the same inputs. The proof is
unbounded. Its base case is a bounded check of 20 cycles from the start state
(SBY with ABC ``bmc3``), and its step is one-step induction (ABC ``ind``)
after ABC's register correspondence has merged the registers that the two
copies share. Lemmas in the wrapper make the step inductive. A stored word, a
read word, the forward register and the result in write-back differ from the
original in the inverted bit exactly when their word has taken an odd number of
contributions, and the north queue and the held parity row never differ.

The proof rests on these assumptions.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Where it holds
   * - An accumulate (``cmd_step`` without ``cmd_first``) goes only to a word that has taken a first contribution since the last reset.
     - The array scheduler marks fragment 0 of a written page as first, and the reply parser marks a survivor as first when its word is untouched. A reset abandons every slot.
   * - Rows go north (``cmd_north``) or south (``cmd_south``) only with ``cmd_step``, and only from the step that brings its word to an even count of contributions.
     - A written page sends parity south with fragment 7, its eighth contribution. The slot table loads each word of a degraded read with the pattern's survivor set, the reply parser takes a survivor only while it is missing from that set and sets ``cmd_north`` only on the step that empties it. The count is then the number of survivors, which the interface specification fixes at eight.
   * - Both copies start from the same state.
     - The copies start from all zeros and run any inputs with the mutation off. The mutation is switched on inside a reset of at least three cycles and stays on, so the check begins from any state that the inputs can reach.
   * - A clock gate loads its registers in exactly the cycles whose enable (or ``test_mode``) is high before the rising edge.
     - The proof turns each ``ICGx1_ASAP7_75t_R`` into a load enable on its registers. The cell's latch holds the enable through the high phase of the clock.
   * - The register file behaves as its simulation model.
     - ``sim/fakeregfile_64x64.v``, which sign-off also simulates.

Only the parity of the count is used, so the proof also covers any even count.
``test_mode``, ``scan_en`` and every data input are free.

Running the proof
~~~~~~~~~~~~~~~~~

Run ``make mutant-proof`` at the top of the repository. It prints each step and
fails when a base case finds a counterexample, when the step is not proven
(``UNDECIDED``), or when a tool fails or runs past 15 minutes. The work and
logs go to ``build/mutant-proof/NAME/``, and the trace of a counterexample to
``base/engine_0/trace.vcd``. It uses two threads and takes about seven minutes
for the three mutants, so it stays out of CI. Most of the time goes into the
bit-level model of the two stripe buffers. Register correspondence leaves 638
registers and about 5,700 AND gates, on which the inductive step takes under a
second.

Two bad inputs show that the check can fail. The figures below come from these
commands on this machine.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make mutant-proof``
     - all three proven, base case over 20 cycles and inductive step, in 403 s
   * - ``make mutant-proof MUTANT_CONTRIBUTIONS=7 MUTANT_ONLY=survivor-10``
     - fails in 121 s with a counterexample in cycle 6, in which a first contribution sends row 1 north (a count of one, odd like seven) and ``north_rd_data`` differs
   * - ``make mutant-proof MUTANT_SINGLE_STEP=1 MUTANT_ONLY=survivor-8``
     - fails in 131 s with a counterexample in cycle 5, in which the bit is inverted in one multiply alone and the product and result in write-back differ from the lemmas

Surviving engine mutants
------------------------

The engine's draw (``signoff run signoff/rs_engine.toml --only mutants``)
leaves two survivors. The testbench catches 28 of the 30 mutants drawn over all
modules and 20 of the 20 in control logic, which meets both bars. Both
survivors sit inside a slice, and neither changes what the engine drives at
its pins, so no test is added for them. The mutant check's own equivalence
attempt ran out of its time limit on both, which is why they are listed as
survivors rather than replaced. No other proof has been run for them.

.. list-table:: Survivors of the draw (default seed)
   :header-rows: 1

   * - Draw
     - Change reported
     - Register affected
   * - 3
     - ``rtl/rs_north_queue.v:156``, bit 2 of ``sum[2:0] - 3'd7`` stuck at 0, in the logic of ``u_slice3.u_north_queue.row1_slot``
     - none
   * - 30
     - ``rtl/cell_clock_gate.v:10``, ``test_mode`` stuck at 1 at pin SE of ``u_slice1.u_write_stage.u_clock_gate.u_icg``
     - write stage of ``u_slice1``, loaded on every edge

In draw 3, ``ring_add`` uses the difference only when the sum of the slot and
the step is above 6. For ``row1_slot`` the slot is ``tail_slot`` (at most 7)
and the step is ``row_valid[0]``, so the difference is used only for a sum of
7 or 8, where ``sum[2:0] - 3'd7`` is 0 or 1. Bit 2 is 0 in both cases, in any
state, so the mutated net matches the original in every cycle.

In draw 30 the write stage loads ``write_input_data`` on every edge, where the
original loads it only in the cycle after ``north_wr_valid``. The write input
itself changes only on ``north_wr_valid``, so both copies hold the last
captured beat once that beat has reached the stage. They can differ only after
a beat that the write input captured while the slice was in reset, because the
reset clears ``write_input_valid`` but not the data. The spine never accepts
such a beat, since ``north_wr_ready`` rises on the edge at which the slices
leave reset, and the next accepted beat reaches the stage in both copies
before its write step reads it. The array and the south pass read the stage
only in a write step (``cmd_src`` low), so the difference never reaches
``north_rd_data`` or ``south_out_data``. The mutant changes only the clock
activity of the register.
