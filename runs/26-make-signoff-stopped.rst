Make signoff of commit 95c7020, stopped at the final report
===========================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean checkout of
commit 95c7020 with an empty build folder. The flow stopped after 27.6
minutes, before the sign-off run, at the final report's extraction::

  [WARNING RCX-0572] Net _099007_ touches metal of another net.
  [ERROR RCX-0577] 600 faults of the layout; no parasitics are kept.

Up to the routed ECO the run matched the trial layout of run 25. The ECO's
first func round then took a buffering step that the trial's had taken back
(the two differed by 5 ps at the step before)::

       4b |  0 | 3212 | 8022 | 0 | 155 | +2.0% | -0.007 | -0.6 | 10 | u_core.u_xbar.xo_end\[19\]$_DFF_PN0_/D
  [INFO RSZ-0040] Inserted 8024 buffers.
  [INFO RSZ-0051] Resized 3223 instances: 1198 up, 0 up match, 2025 down, 0 VT

The round routed 60,069 nets again, and the router left 910 violations,
then 775 after a second seed, shorts between new wires and the kept ones.
The second round routed 1,127 nets and met setup and hold by the ECO's
extraction, but its router ended at 611 violations after two more seeds,
and the final extraction refused the layout. The fix, setup
repair in few-cell steps without cell moves, and the trials behind it are in
``25-eco-wires.rst``.
