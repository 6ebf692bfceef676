.. ============================================================================
.. 007_extraction.rst                Flow extraction against sign-off's
.. ============================================================================

=========================================
Run 007 Flow Extraction Against Sign-off
=========================================

Flat timing of run 006 used the flow's own extraction and gave +32.9 ps of
setup slack at SS, while run 005, on the sign-off command's parasitics of the
same layouts, gave +39.3 ps. Both sets were compared net by net on the
layouts of commit 6e79ecb, and the worst setup path was timed with each under
the same hand-off constraints.

Rules file and model, via resistance, coupling and the lane boundary were
ruled out. Both extractions read the kit's one rule set with model 0, and both
databases already carry the platform's via resistances (V1 to V3 17.2, V4 and
V5 11.8, V6 and V7 8.2, V8 6.3 ohm a cut). Coupling is grounded in timing
either way, port nets agree, and no net is missing from either level. The
extraction options of the flow's tool (exact mode, LEF resistance, maximum
resistance, coupling threshold) leave the totals unchanged.

The difference is capacitance. The flow's extraction gives 9.5% more wire
capacitance on the lane and 8.3% more on the top, with 1.5 to 2% less
resistance. A fit by layer puts most of it on M2 (+0.026 fF/um, +18%), and
taking the M1 and M2 supply rails out of a scratch copy brings M2 to
+0.005 fF/um, so the flow's extraction counts the rails beside M2 wires and
the sign-off extraction does not. The table gives the worst path,
``u_lane3/u_coder.range[1]`` to ``c3_term[16]``.

.. table:: Worst setup path at SS with each set of parasitics

   ====================================  ==========
   Parasitics                            Slack
   ====================================  ==========
   sign-off extraction                   +39.31 ps
   flow extraction (hand-off SPEF)       +32.85 ps
   flow extraction, rails removed        +35.69 ps
   ====================================  ==========

The rails are real metal, so hiding them would make the extraction less
physical, and the rest of the gap lies in the extraction engine's own model,
which no flow setting reaches. The flow's extraction therefore stays as it is.
The hand-off SPEF errs on the safe side by about 6.5 ps on the worst path, and
the README and the integration notes quote the flat figures on the hand-off
files and name that extraction.
