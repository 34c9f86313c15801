Run records
===========

Each run that decided something has a record ``rNN-name.rst`` here and a row
in ``runs.csv``. A record gives the commit, the command, what changed and why,
excerpts of the reports, and what failed or was not checked. Pictures of a
run's layout are named after the run. ``signoff.csv`` holds the figures of
the last whole sign-off run recorded with ``--record``.

The columns of ``runs.csv``:

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - run
     - the record's name
   * - commit
     - the commit whose files the run built
   * - stage reached
     - the last stage of the flow that ran, and which checks ran on it
   * - WNS ns, TNS ns
     - worst and total negative setup slack at SS, from sign-off where it ran
       (the note names the mode), otherwise from the flow's own timing
   * - worst hold ns
     - worst hold slack at FF over the three modes, from the same source
   * - overflow
     - tracks over the global router's adjusted capacity, summed over all
       gcell edges, after the last incremental global route of the run,
       which is the route that detailed routing starts from. A run that
       stopped before global routing has none (``not routed``), and its
       note gives the placer's density overflow instead
   * - DRC count
     - markers that the detailed router left (``5_route_drc.rpt``), and
       sign-off's drc verdict in the note where it ran
   * - area um2
     - standard cells without taps and fill, plus the SRAMs' LEF outlines
   * - cells
     - placed instances without taps and fill
   * - note
     - what the figures mean for this run, and the sign-off verdict
