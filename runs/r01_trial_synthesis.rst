Trial synthesis of the partition
================================

We synthesized pos_port with the flow's Yosys script (flow/synth.tcl, ABC mapped for delay to the slow Liberty)
at six and at four channels, with every unit at full size, to choose NUM_CHANNELS.

.. list-table::
   :header-rows: 1

   * - NUM_CHANNELS
     - cells
     - cells without buffers
     - flops
     - clock gates
     - area um2 (SRAMs 250,400)
   * - 6
     - 44,669
     - 36,489
     - 7,769
     - 36
     - 964,898
   * - 4
     - 39,158
     - 31,505
     - 5,978
     - 24
     - 846,220

Both counts are far above the plan's estimate of 20,000 cells. The flops explain most of it: the realignment
buffers alone hold 74 bytes per channel (592 flops a channel), the FIFO tags and the per-channel receive and
transmit contexts add about 1,000 more at four channels, and every flop is a 49 um2 cell with a reset pin.
Four channels come nearest the estimate, so we set NUM_CHANNELS to 4. Neither the function nor the port rate
was cut to reach it, and the partition stays about 1.6 times its estimate.

The cell ceiling of the partition's limits is 40,000 (the check allows 1.5 times that in the synthesized
netlist, buffers aside), so the count fits. The outline is recomputed from these figures in the specification.

Not run here: placement, timing, scan insertion.
