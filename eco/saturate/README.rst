ECO saturate
============

``saturate.patch`` is the whole functional change of release 1.3.1 against
release 1.3: the three error fields of ``ERRORS`` in ``rtl/control_regs.sv``
stop at all ones, ``ID`` reads ``0x5043_0101``, and the benches model the
saturation and read the new ID (``tb/photon_compressor_tb.sv`` with the runs
``+test=saturate`` and ``+test=saturate_frames``, ``tb/reset_x_tb.sv`` and the
dense bench). The specification gives the change and its method in the section
"Metal-only ECO saturate".

``saturate.plan`` is the same change at gate level, which the ECO stage maps
onto the spare cells of release 1.3's routed layout: for each count the gate that
detects all ones and gates the event, and the move of revision bit 0 from LO to
HI. No tool computes such a plan from the RTL, so the equivalence of the ECO's
netlist to the synthesized patched RTL is the proof that the two agree.

``make saturate-copy`` copies the design, applies the budget patch, the
derivative's patches and this patch in ``build/saturate/src/``, and points the
copy's ``design.json`` at its own files at eight lanes. Every target of the ECO
starts from that copy:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``saturate-synth``
     - the patched RTL synthesized by the release's own script, for the
       equivalence check
   * - ``saturate-gds``
     - release 1.3's layout, the base check against ``runs/base_fingerprint.txt``,
       the ECO stage on release 1.3's routed database and its final views in
       ``build/saturate/final/``
   * - ``saturate-signoff``
     - sign-off under ``signoff/photon_compressor_saturate.toml``
   * - ``saturate-checks``
     - clock report, floorplan and scan check with the off-list count, scan
       shift, four-state reset run with the ECO's bench, revision check, spare
       check and the long run
   * - ``saturate-dense-ir``
     - power and IR from the dense run's activity
   * - ``saturate-long-run``, ``saturate-long-run-selftest``
     - ``+test=saturate_frames`` in the simulator, and the same run on release
       1.3's RTL, which must fail
   * - ``saturate-handoff``
     - the hand-off views of release 1.3.1 in ``build/saturate/handoff/``
