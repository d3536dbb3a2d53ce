Control mutant survivors 99 and 110
===================================

Two control mutants have survived every sign-off since the first release. This
record explains why no bench can catch them and gives the proofs that stand in
for a test. The coder's mutant changes no output after reset. The packer's
changes none as long as no descriptor or lane result reaches the slot being
sent, a condition that every run checked here keeps but that no proof covers.
No bench was therefore added, and the sign-off count is unchanged.

The mutants
-----------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
   * - 99 (release 1.0), 101 (derivative)
     - ``mq_coder``, ``b_reg`` of lane 1
     - ``reg_valid`` stuck at 1 as the condition of ``if (reg_last)``, so
       ``b_reg`` loads 0 on ``reg_last`` and ``b_next`` otherwise in every cycle
   * - 110 (both)
     - ``stripe_packer``, ``last_word``
     - ``issue_head && !header_count[3]`` stuck at 1, so ``last_word[setup_plane]``
       loads the size of ``setup_plane`` in every cycle

Why the byte register mutant is harmless
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Outside a register stage cycle ``shift_now`` is 0, so a byte is due only if CT
is 0, and CT stays in 1 to 12 from reset on. ``b_next`` is then ``b_reg``. The
register stage clears ``b_reg`` on the last decision of a pass, and ``reg_last``
changes only with the next decision, so ``b_reg`` is already 0 whenever the
mutant clears it. The mutant therefore loads the value that the register holds.

Why the segment end mutant is harmless
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``last_word`` is read only in the body of a packet. A write in IDLE, in DRAIN or
in HEAD before its header word is sent is rewritten by the header word before the
body starts. The two writes that remain are plane 0 at header word 8 and plane 1
in the body, since ``header_count`` then stands at 8 and 9. Both load the size
that the packer already holds, as long as no descriptor or result reaches the slot
being sent. The specification, section Segment buffer, lets the window start a
pass over a slot only once the packer has sent that slot, and its section Packer
and output stream waits for every coded plane's result before the packet.

The proofs
----------

``make mutant-proofs`` runs both proofs with SymbiYosys on the module alone, from
reset and with every input free afterwards, later resets included. Each property
is bound into the unchanged module, and states that the mutant's write equals the
value that the register holds or is rewritten before it is read. By induction over
the cycles, the mutated design then gives the original's outputs in every cycle.
``MUTANT_RTL`` names another RTL folder, such as the patched copy of release 1.1
or the derivative's.

.. list-table::
   :header-rows: 1

   * - Target and task
     - Method
     - Result
     - Time
   * - ``mutant-proof-coder``, prove
     - PDR on ``mq_coder``
     - PASS, unbounded
     - 6 s
   * - ``mutant-proof-coder``, selftest
     - The same proof on a coder that keeps ``b_reg`` at the end of a pass
     - FAIL at step 4, as required
     - 42 s
   * - ``mutant-proof-packer``, lanes4 and lanes8
     - k-induction of depth 4 on ``stripe_packer``, with the slot condition assumed
     - PASS, unbounded
     - 2 s each
   * - ``mutant-proof-packer``, selftest
     - Bounded check with the descriptor and result inputs free
     - FAIL at step 11, as required
     - 2 s

Both proofs also pass on the patched copies of release 1.1 and of the derivative.

The packer proof assumes its slot condition and does not prove it. A proof of the
condition needs the window, every lane and the packer together, which is left
open. ``make mutant-slot-monitor`` checks it in simulation instead. It binds a
monitor into the packer of the main bench, flags any descriptor or lane result
for the slot being sent, and runs seven of the bench's runs and two more. In those
two, ``out_ready`` is low so often that the window waits for the packer to free a
slot. With the faulty window of the self-test below, the bench's workload and gaps
runs still pass, so they never make it wait. The slow workload run then misses its
throughput floor and ends in BENCH FAIL, which the monitor does not count. The
monitor reaches inside the design, so it is not a sign-off bench.
``make mutant-slot-monitor-selftest`` runs it on a window that starts a stripe in
a slot that the packer has not yet sent, and fails unless the monitor flags it. In
the slow workload run it flagged three lane results, one of them for plane 0.

.. list-table:: Slot monitor on release 1.0
   :header-rows: 1

   * - Run
     - Cycles of sending
     - Flagged
     - Bench
   * - ``+test=workload``
     - 1,261
     - 0
     - PASS
   * - ``+test=gaps +seed=3``
     - 4,959
     - 0
     - PASS
   * - ``+test=resets +seed=7``
     - 1,372
     - 0
     - PASS
   * - ``+test=malformed +seed=11 +pix_gap=20 +out_gap=20``
     - 592
     - 0
     - PASS
   * - ``+test=noisy +seed=13 +out_gap=10 +test_mode=1``
     - 3,856
     - 0
     - PASS
   * - ``+test=empty +seed=17 +pix_gap=10 +out_gap=30``
     - 343
     - 0
     - PASS
   * - ``+test=r8 +seed=23``
     - 1,175
     - 0
     - PASS
   * - ``+test=r8 +seed=23 +out_gap=98``
     - 56,897
     - 0
     - PASS
   * - ``+test=workload +seed=2 +out_gap=99``
     - 123,743
     - 0
     - FAIL (throughput)

The same target runs on the derivative's copy with the dense bench at eight
lanes, as its comment in ``tools/sim.mk`` shows. The monitor runs in the same
simulator as the four-state reset run, which takes 19 s for the nine runs above
and gave the same counts as the first version of the monitor, which was built
with the sign-off bench's simulator. In the third run,
``out_ready`` is low 95% of the time and the input, which has no gaps, slows to
0.295 pixels per cycle, so the window waits for the packer there too.

.. list-table:: Slot monitor on the derivative
   :header-rows: 1

   * - Run
     - Cycles of sending
     - Flagged
     - Bench
   * - ``+test=dense``
     - 7,301
     - 0
     - PASS
   * - ``+test=dense +seed=5 +pix_gap=80 +out_gap=20``
     - 8,986
     - 0
     - PASS
   * - ``+test=dense +seed=7 +out_gap=95``
     - 143,993
     - 0
     - PASS

Sign-off mutant check
---------------------

You repeat the check with ``signoff run CONFIG --only design,bench,mutants -j 3
-D build=BUILD --out FOLDER``. The derivative's design description names its
sources under ``build/full_rate/src``, so that path must lead to the patched copy
from the project's root. The lines before come from the release 1.2 build, and the
lines after come from this branch. Both runs give the same verdicts, because no
bench changed.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Mutant line
     - All mutants
     - Control mutants
   * - Release 1.0
     - before
     - ``99,control,survived,,rtl/mq_coder.sv:439``
     - 29 of 30 (96.7%)
     - 16 of 20 (80%)
   * - Release 1.0
     - after
     - ``99,control,survived,,rtl/mq_coder.sv:439``
     - 29 of 30 (96.7%)
     - 16 of 20 (80%)
   * - Release 1.0
     - before and after
     - ``110,control,survived,,rtl/stripe_packer.sv:160``
     -
     -
   * - Derivative
     - before
     - ``101,control,survived,,.../full_rate/src/rtl/mq_coder.sv:440``
     - 30 of 30 (100%)
     - 18 of 20 (90%)
   * - Derivative
     - after
     - ``101,control,survived,,.../full_rate/src/rtl/mq_coder.sv:440``
     - 30 of 30 (100%)
     - 18 of 20 (90%)
   * - Derivative
     - before and after
     - ``110,control,survived,,.../full_rate/src/rtl/stripe_packer.sv:160``
     -
     -

The command's own proof of each of these mutants ran on the whole design, with a
CPU limit of 20 s, and ended with no answer. The mutants therefore stay survivors
in its count. Coverage was not rerun, since no bench or RTL changed.

What is left unchecked
----------------------

* The slot condition of the packer proof has no proof. The simulation above shows
  it in nine runs of release 1.0 and three of the derivative.
* Both proofs start from reset, which the specification asks for in section
  Resets. From a state that no reset has set, CT can hold 0 and the coder's
  property fails, so the proofs say nothing about a channel that is never reset.
* The coder proof drives the context clock and the coder clock from one input.
  The lane's two clock gates share one enable, so the design never separates them.
