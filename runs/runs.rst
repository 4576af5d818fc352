Runs
====

Each row is one run of the flow. Slack is at SS with 5% OCV in func, hold
at the corner named. Area is the placed standard-cell area. A record of each
run that decided something is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - ``hsr_eval``
     - scan (stopped: 425 flops a chain with 16 chains)
     -
     -
     -
     -
     -
     -
     - *Partition: first synthesis and placement*
   * - 2
     - ``hsr_eval``
     - placement, 20 chains
     - -15.3
     - -0.573
     - +40.3 (SS, ideal clock)
     - not run
     - not run
     - 6,535
     - *Partition: first synthesis and placement*
   * - 3
     - ``hsr_top``
     - placement on the partition's placed views
     - -420.0
     - -32.3
     - -260.7 (SS, ideal clock)
     - not run
     - not run
     - 2,833
     - *Top: first placement on the placed partition*
   * - 4
     - ``hsr_eval``
     - global route (detailed route unfinished)
     - -53.0
     - -8.99
     - +2.8 (FF)
     - 0
     - 1,278 at the session's end
     - not read
     - *First back-end pass of both levels*
   * - 5
     - ``hsr_top``
     - detailed route on the partition's placed views
     - -62.3
     - -0.147
     - -4.1 (FF)
     - 0
     - 0
     - not read
     - *First back-end pass of both levels*
