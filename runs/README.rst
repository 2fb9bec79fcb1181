Runs
====

Each row is one run of the flow on the full design, at the slow corner in
the func mode with the aging derate, OCV and uncertainty. Slack before the
clock tree is taken with ideal clocks. Overflow is the global router's count
of tracks over capacity. Area is the standard-cell and macro area reported
by the placer. The records beside this table describe the runs that decided
something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - synth-1
     - 3b5c41a
     - synthesis
     - +6 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 16,869
   * - place-1
     - 6d4b952
     - detailed placement
     - -191
     - not kept
     - not timed
     - not kept
     - not routed
     - not kept
   * - place-2
     - d86c285
     - detailed placement
     - -22
     - not kept
     - not timed
     - not kept
     - not routed
     - not kept
   * - place-3
     - 73d92d1
     - detailed placement, repaired
     - 0 (+70.5 worst endpoint)
     - 0
     - not timed
     - 48 tracks on 46 edges (estimate)
     - not routed
     - 19,564

Records: `Placement and the output stage <placement.rst>`_.
