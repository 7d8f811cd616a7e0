.. ============================================================================
.. 2026-12-25-energy.rst
.. Operand power and energy per issued instruction
.. ============================================================================

==================================================
Operand power and energy per issued instruction
==================================================

1. Method
=========

The block's power budget needs the average power and the energy per issued
instruction of each level, split into the SRAM macros, the cache flops, the
clock tree and the rest. No power run was made for this: ``make energy`` reads
the power folders of the sign-off runs of run outline-final (sign-off command
version 1.6d), classifies every instance of ``power/instances.tsv``, and fails
unless the four parts add up to the report's ``power_mw`` within 0.001 mW.
The commands were:

.. code-block:: sh

   make energy
   make energy-mutant

The first writes ``build/targets/energy.txt``. Its table is the one in the
specification, section 12, and the figures are not repeated here.

Both power runs are at TT in the functional mode, on the workload run
(``+test=workload``) of each level's own testbench. The power checks of the
two reports (partition, then top) state:

.. code-block:: text

   {"name": "total", "status": "pass", "text": "54.19 mW on the run test=workload, mode func, corner TT"}
   "the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates"
   {"name": "total", "status": "pass", "text": "448.9 mW on the run test=workload, mode func, corner TT"}
   "each grf_slice counts with the 54.19 mW of its own run"

The clock tree is taken from the ``GROUP clock`` lines that the sign-off run
writes to ``power/clocks.log`` (cells with an output that carries a clock),
and the macros' Liberty power is the ``fakeregfile_128x64`` rows. The cache
flops are the registers named ``u_cache.g_lrf[j].entry_q`` and
``u_cache.g_orf[j].entry_q``. The script also rebuilds the report's own
groups from the same rows, so the classes are known to match the report. The
comparison is given below, in mW.

========================== ============ ============ ============ ============
Figure                     grf_slice    from rows    galjoen_rf   from rows
========================== ============ ============ ============ ============
``clock_power_mw``         2.4037       2.4037       2.3514       2.3514
``sequential_power_mw``    3.5112       3.5112       4.8663       4.8663
``macro_power_mw``         43.8742      43.8742      433.5209     433.5209
``power_mw``               54.1901      54.1901      448.8956     448.8956
========================== ============ ============ ============ ============

The partition's ``macro_power_mw`` is 15.874 mW of Liberty power and 8 x
3.5 mW added by ``power.macro_mw`` in the partition's configuration. The top's
is 8 x 54.190 mW, one copy of the partition's run for each ``grf_slice``.

2. Instruction counts
=====================

The top's count is printed by the workload run and read from
``activity/run.log``:

.. code-block:: text

   [3408000] edge 4010: 2008 instructions, 2257 results, 653 loads accepted, 2008 delivered, 9 on a known schedule

The counter line before it reads 2008 in COUNT 0 as well. The partition's
testbench prints no instruction count. It drives one decision word a cycle
for 12,000 cycles and loads each source of a word with a 90% chance, and its
run prints the operand loads:

.. code-block:: text

   cycles 12031, operand loads 32370, lanes compared 143940, directed checks 0

At the top, the tag unit loads each of an instruction's three sources exactly
once in every partition, so 32,370 loads count as 10,790 instructions. The
number of words that carried at least one source was not counted.

3. Bad inputs
=============

``make energy-mutant`` first runs the script on untouched links to both runs,
which passes, then on the bad inputs below, and passes only when each fails
with its message.

==================================================== ==========================================
Bad input                                            Message
==================================================== ==========================================
partition's ``instances.tsv`` without ``leakage_w``  ``no column leakage_w``
top's report without ``workload_energy_nj``          ``no figure workload_energy_nj``
a power value replaced by ``n/a``                    ``cannot read line 3``
one macro's row removed                              ``u_mrf_b3_h1.u_macro is not in
                                                     instances.tsv``
one macro's row set to 0 W                           ``the parts sum to 52.2276 mW``
``macro_mw`` of 3.0 mW in a copy of the limits       ``the parts sum to 50.1901 mW``
top without ``power/clocks.log``                     ``missing file``
==================================================== ==========================================

The target itself was seen to fail once. Its first version expected the
removed row to fail the sum, but the clock grouping rejects it first, so make
stopped there. That case now expects the grouping message, and a row set to
0 W covers the sum.

4. Not checked
==============

* The reports were not checked against the current layout files. The script
  takes the folders as given.
* The partition's count rests on the rule of three loads an instruction, not
  on a count of issued words.
* The two testbenches have different operand mixes (specification, section
  12.5), so the partition's energy per instruction is that of its own mix.
* Glitch power, corners other than TT, and the macros' real power are not in
  any figure.
