Record run on the channel's planned size and the locked insertion-delay goal
============================================================================

The locked limits changed in commit ``b23e611``. The channel's limits set
``cells = 37000``, the size that the requirements plan, where they set
``cells = 49334`` before: sign-off's size check allows 1.5 times the setting,
so the channel's ceiling fell from 74,000 to 55,500 synthesized cells. All
three limits files gained a goal on ``clock_latency_ns``, the mean core-clock
arrival at the registers, of at most 3.5 ns; each sign-off configuration had
carried the same goal itself, and those copies were removed, so that the goal
stands once. The eight-lane limits keep ``cells = 86667`` (a ceiling of
130,000). No design, constraint or layout file changed.

Size check before the record
----------------------------

``signoff run signoff/NAME.toml --only size`` with the build folder of the
record run of ``26096f5`` (``-D build=...``, each run with its own ``--out``),
on commit ``b23e611``:

.. code-block:: text

   photon_compressor         PASS  size  cells: 32351 cells (at most 55500), buffers and ties aside; 37000 planned
   photon_compressor_budget  PASS  size  cells: 32373 cells (at most 55500), buffers and ties aside; 37000 planned

Record
------

The record run built and judged every release of this checkout from a new
clone of commit ``b23e611``, with an empty build folder and the locked limits
beside the clone, while CI ran on another clone of the same commit::

    make -j2 signoff SIGNOFF_ARGS=--record NUM_CORES=6

It took 102 minutes and ended with ``signoff: no check failed that tb/pending
does not list``:

.. code-block:: text

   SIGNOFF OPEN photon_compressor (not signed off): 29 passed; open: structure; not applicable: frozen, rebuilt, levels, record
   SIGNOFF OPEN photon_compressor_full_rate (not signed off): 29 passed; open: structure; not applicable: rebuilt, levels, faults, record
   full-rate-checks: PASS
   SIGNOFF OPEN photon_compressor_budget (not signed off): 29 passed; open: structure; not applicable: rebuilt, levels, faults, record
   budget-checks: PASS
   SIGNOFF OPEN photon_compressor_saturate (not signed off): 29 passed; open: structure; not applicable: rebuilt, levels, faults, record
   saturate-checks: PASS
   SIGNOFF OPEN photon_compressor_90mhz (not signed off): 30 passed; open: structure; not applicable: rebuilt, levels, record
   clock-listed: PASS, the latest clk register arrives at 3.534 ns at the slow corner, no later than the 3.534 ns that the row clock_report lists
   speed-checks: OPEN, every check passed but clock_report, listed in tb/pending

Each structure check is open on its ``drivers`` item alone, listed for each
configuration in ``tb/pending``. Sign-off's ``lock`` check passed in every
configuration (no locked file changed, no pending row off the locked list).
Size and the locked goal, from each configuration's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Size check (``cells`` item)
     - Goal ``clock_latency_ns`` (mean arrival, slow corner)
   * - ``photon_compressor`` (1.0)
     - 32,351 of 55,500; 37,000 planned
     - 2.7558 ns, at most 3.5
   * - ``photon_compressor_budget`` (1.1)
     - 32,373 of 55,500; 37,000 planned
     - 2.7642 ns, at most 3.5
   * - ``photon_compressor_full_rate`` (1.3)
     - 57,901 of 130,000; 86,667 planned
     - 2.9371 ns, at most 3.5
   * - ``photon_compressor_saturate`` (1.3.1)
     - 58,039 of 130,000; 86,667 planned
     - 2.9371 ns, at most 3.5
   * - ``photon_compressor_90mhz`` (1.5)
     - 55,055 of 130,000; 86,667 planned
     - 3.0176 ns, at most 3.5

Each configuration's goals list ``clock_latency_ns`` once. The goal bounds the
mean; the latest register of each release is the project's clock report
(``flow/clock_report.tcl``), which passes on releases 1.0 to 1.3.1 and fails
on release 1.5 at 3.534 ns, the listed ``clock_report`` row.

Every routed DEF of this record (releases 1.0, 1.1, 1.3, 1.3.1 and 1.5, each
stage's and each sign-off copy) is byte for byte the record of ``26096f5``'s,
and release 1.5's is the working build's, from which the picture and hand-off
views come. ``runs/signoff.csv`` came out unchanged.

CI (``.ci/run``, empty home folder, ``NUM_CORES=3``) passed on a new clone of
``b23e611`` in 28 minutes beside the record.

Not run: a ``--release`` run, since the release bars allow no open row.
