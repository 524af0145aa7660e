Partition size against crossing FIFO depth
==========================================

The crossing FIFO moves the partition's size most, since each entry holds a
640-bit record in flops. We synthesized the partition at ``XFIFO_DEPTH`` 4, 5
and 6 from the same RTL (commit 4771c73) to see what the accepted range costs.
The RTL default stays at 6.

Each depth ran in a work folder of its own, with the parameter set on the
synthesis command line and the RTL untouched::

    make -C $FLOW_HOME DESIGN_CONFIG=flow/wlr_part/config.mk WORK_HOME=DEPTH_FOLDER \
      VERILOG_TOP_PARAMS="XFIFO_DEPTH 4" NUM_CORES=4 DONT_USE_CELLS='...' synth

Cells and area are Yosys's count of the synthesized netlist (plain flops). The
scan area is that netlist after the swap to SDFH flops in ``1_synth.odb``,
which is what the floorplan sizes the core from.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - flops
     - area (um2)
     - area with scan flops (um2)
     - core at 58% (um2)
   * - 4
     - 14,097
     - 4,223
     - 2,132
     - 2,440
     - 4,206
   * - 5
     - 15,968
     - 4,867
     - 2,420
     - 2,774
     - 4,783
   * - 6
     - 17,559
     - 5,511
     - 2,680
     - 3,081
     - 5,313

Each entry adds 644 flops, about 1,730 cells and 320 um2 of scan area, so
depth 4 saves 21% of the partition against depth 6. The specification's
estimate of 21,000 cells holds with margin at every depth. At depth 6 the
placed partition has 18,730 cells with its port and repair buffers
(``wlr_part_place.rst``).

Depth 4 costs rate on a single busy channel (about 32 link cycles for eight
records against 21 to 22 at depth 6) but not the sustained rate with at least
two busy channels. Only synthesis was run at depths 4 and 5. Neither was
placed or timed.
