ECO budget
==========

``budget.patch`` is the whole functional change of release 1.1 against release
1.0: the lane's budget rule in ``rtl/coder_lane.sv`` and ``rtl/mq_coder.sv``, the
read order of a raw plane in ``rtl/stripe_packer.sv``, the reference model and its
checks, every regenerated case with the new ``limit`` and ``reserve`` cases, the
testbench's checks of the new rule and its window-hold probe
(``tb/budget_hold_tb.sv``). The specification gives the rule and its proof in the
section "Budget rule of release 1.1".

``make budget-copy`` copies ``rtl/``, ``model/``, ``tb/``, ``tests/cases/``,
``doc/`` and ``design.json`` into ``build/budget/src/``, applies the patch there
and points the copy's ``design.json`` at its own files, so that the sources of
release 1.0 stay as they are and ``make`` still rebuilds release 1.0. Every
target of the ECO starts from that copy:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``budget-model``
     - the model checks of the copy: its cases, unit tests, review checks and loss
       table
   * - ``budget-hold``
     - the ``limit`` and ``reserve`` cases with the window hold forced at the keep
       tests
   * - ``budget-synth``
     - the patched RTL synthesized by the release's own script
   * - ``budget-eco``, ``budget-gds``
     - the ECO stage on the routed database of release 1.0, and its final views in
       ``build/budget/final/``
   * - ``budget-checks``
     - the floorplan and scan check, scan shift, four-state reset run and clock
       report of the ECO's layout
   * - ``budget-frozen``
     - the exceptions of the frozen table in
       ``signoff/photon_compressor_budget.toml``, written from the ECO's edits and
       layout
   * - ``budget-handoff``
     - the hand-off views of the ECO's layout

``signoff/photon_compressor_budget.toml`` signs the ECO off with the same locked
limits, and ``make signoff`` signs off release 1.0 and then the ECO. To change
the patch, edit a work tree of release 1.0 and write the patch again with ``git
diff v1.0 -- rtl model tb tests/cases design.json``.
