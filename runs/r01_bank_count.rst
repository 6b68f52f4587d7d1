Run 1: first synthesis and the bank count
=========================================

The first synthesis of the whole RTL was run at each bank count, to set
BANK_COUNT from the instance count that placement gives. Synthesis is
flow/synth.tcl (Yosys, LVT first, SS Liberty); placement is the flow through
detailed placement.

.. list-table::
   :header-rows: 1

   * - BANK_COUNT
     - synthesized cells
     - flops
     - macros
     - macro area (Liberty)
     - result
   * - 3
     - 36,188
     - 8,190
     - 15
     - 9,288 um2
     - synthesis only
   * - 4
     - 37,534
     - 8,489
     - 19
     - 12,040 um2
     - the floorplan stops: the macro row is 222.41 um wide and the core
       only 214.70 um
   * - 5
     - 40,534
     - 9,129
     - 23
     - 14,791 um2
     - 49,889 placed instances (6,874 of them taps and end caps)

At four banks the floorplan script stops on purpose (FLW-0012). The plan
assumed about 6,500 um2 of standard cells, and the netlist has 5,128 um2, so
the 53% core at 1.4:1 is narrower than the plan's 223 um and the row of four
columns and the deferred-ack column does not fit. We widen nothing silently.
At five banks the core is 233.7 x 168.5 um, the row is 222.6 um wide with
11.1 um to spare, and placement gives 49,889 instances, the nearest to the
planned 50,000. BANK_COUNT is therefore 5 (20 queue macros, 23 in all), which
the requirements accept (3 to 5 banks).

Note that the planned figure of 19 macros holds at four banks only. The
replay bound of 128 flits in flight is kept at five banks (160 slots), and the
testbench run ``inflight`` checks it at the default count.
