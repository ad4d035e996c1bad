Placement after the register fixes
==================================

Run placement-pipelined left -11.73 ns on rx_clk and -6.27 ns on sys_clk. Its failing endpoints were read by unit and
the four groups fixed in the RTL, each with the twelve bench runs passing before the next placement:

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints at e546045
     - cause
     - fix
   * - deskew write
     - 19 A-port pins (-11.73 ns), 81 member registers (-1.34 ns)
     - the ring address (word mod 16 and mod 9, CRT lookup, 144 x slot) between the port register and ``A_ADDR``
     - each member keeps the ring row of its word; the port forms the address in the grant cycle into
       ``address_q``, which drives ``A_ADDR`` directly. The write reaches the macro in the same cycle as before.
   * - pointer processor
     - 1,092 lane registers (-3.82 ns), 256 alarm registers (-4.38 ns), 60 ``A_DIN`` pins (-2.75 ns)
     - the slot schedule (``slot_hot``) fanned out combinationally into a one-cycle compare and update
     - the lane decision takes two cycles from registered, duplicated strobes; the state is written from a
       register in word 18 + s. Pointer outputs move one or two words later, still before every H3.
   * - deskew read
     - 910 fetch registers (-6.27 ns), 264 output registers (-4.24 ns)
     - the rx_clk member table used combinationally by the fetch arbitration; ``gfp_ready`` in the counters' carry
     - a sys_clk copy of the member table, counters from the previous cycle's output block, one-hot grants,
       precomputed ring words and addresses, a clock gate per group cursor
   * - line-side register bank
     - 4 read-data registers (-1.08 ns), found after the fixes above
     - the read multiplexer gathers status from the whole die, starting at the pclk held address
     - the address is copied under the synchronised request and each page's word is registered a cycle before
       the read data

Figures
-------

Each run is the flow of its commit from synthesis to the placement stage (``make place``), func mode at
slow_1p08V_125C with 5% OCV, the setup uncertainty and ideal clocks, placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - placement-pipelined
     - write and pointer fixes
     - all four fixes
   * - RTL of commit
     - e546045
     - 4963312
     - 3657b72
   * - cells after synthesis
     - 111,410
     - 112,933
     - 119,534
   * - core (µm)
     - 4,456.32 x 2,230.20
     - 4,487.04 x 2,245.32
     - 4,530.24 x 2,268.00
   * - rx_clk WNS after repair_design (ns), failing endpoints
     - -26.87, 1,540
     - -1.10, 4
     - -0.22, 3
   * - sys_clk WNS after repair_design (ns), failing endpoints
     - -13.60, 1,341
     - -5.71, 1,217
     - -3.22, 193
   * - rx_clk WNS after repair_timing (ns)
     - -11.73
     - -1.08
     - +0.06
   * - sys_clk WNS / TNS after repair_timing (ns), failing endpoints
     - -6.27 / -2,189, 1,199
     - -1.60 / -693, 872
     - -0.96 / -8.1, 24
   * - hold WNS rx_clk / sys_clk (ns), before hold repair
     - -0.70 / -0.44
     - -0.71 / -0.43
     - -0.71 / -0.24

The repair_timing of these runs worked on the worst endpoint only (``setup_repair_tns`` 0).

What is left
------------

- 23 of the 24 failing sys_clk endpoints run from the ``gfp_ready`` port (4.3 ns of outside delay) through the
  capture decision of the output pipeline to the release counters of members spread over the fetch side, for
  example ``u_dsk_read.u_fetch.g_member[40].release_count[1]`` at -0.956 ns. Its last gate is a ``nand2_1``
  driving 0.128 pF with a 1.2 ns slew, which repair of the worst path alone did not resize. The other is
  ``u_dsk_read.running[5]`` to ``member_live[36]`` at -0.505 ns.
- The flow now repairs every violating endpoint at placement (``setup_repair_tns`` 100). The run on the frozen
  RTL is recorded in run placement-freeze.
- The cell count rose by 8,124 (7%) with the fixes, mostly the read side (40,081 to 46,634) and the pointer
  pipeline (3,013 to 3,769 flops). The size miss against the locked planned size stays open.
