MBIST on the routed netlist
===========================

The MBIST bench (``tb/mbist_tb.sv``) runs March C- on all 22 macros of the routed netlist of
commit 2648af1, as the own check ``mbist_netlist`` of the sign-off run in
``signoff_closure.rst``. It starts MBIST through the register port, polls STATUS until
mbist_done, reads MBIST_FAIL, and records every access at each macro's pins, so that each word
is seen written with 0, written with 1 and read. The simulator runs the netlist with the
kit's cell models (four-state, no delays) and the behavioural SRAM models. The run repeats
with::

  make -f scripts/checks.mk check-mbist-netlist

which writes ``build/checks/logs/mbist_netlist.log``. Its result line read::

  mbist_netlist: PASS, MBIST_FAIL 0x000000, 22 of 22 macros exercised (24448 reads, 24944 writes)

The fail map is 0x000000: no macro failed. The table gives each macro's March result from its
bit of the fail map, and its coverage at the pins, both from the log.

.. list-table::
   :header-rows: 1

   * - bit
     - macro
     - instance
     - March C-
     - words written 0 / written 1 / read
   * - 0
     - accumulator bank 0
     - ``g_bank[0].u_bank.u_sram.u_macro``
     - pass
     - 256 / 256 / 256 of 256
   * - 1
     - accumulator bank 1
     - ``g_bank[1].u_bank.u_sram.u_macro``
     - pass
     - 256 / 256 / 256 of 256
   * - 2
     - accumulator bank 2
     - ``g_bank[2].u_bank.u_sram.u_macro``
     - pass
     - 256 / 256 / 256 of 256
   * - 3
     - accumulator bank 3
     - ``g_bank[3].u_bank.u_sram.u_macro``
     - pass
     - 256 / 256 / 256 of 256
   * - 4
     - accumulator bank 4
     - ``g_bank[4].u_bank.u_sram.u_macro``
     - pass
     - 256 / 256 / 256 of 256
   * - 5
     - accumulator bank 5
     - ``g_bank[5].u_bank.u_sram.u_macro``
     - pass
     - 256 / 256 / 256 of 256
   * - 6
     - accumulator bank 6
     - ``g_bank[6].u_bank.u_sram.u_macro``
     - pass
     - 256 / 256 / 256 of 256
   * - 7
     - accumulator bank 7
     - ``g_bank[7].u_bank.u_sram.u_macro``
     - pass
     - 256 / 256 / 256 of 256
   * - 8
     - accumulator bank 8
     - ``g_bank[8].u_bank.u_sram.u_macro``
     - pass
     - 256 / 256 / 256 of 256
   * - 9
     - accumulator bank 9
     - ``g_bank[9].u_bank.u_sram.u_macro``
     - pass
     - 256 / 256 / 256 of 256
   * - 10
     - accumulator bank 10
     - ``g_bank[10].u_bank.u_sram.u_macro``
     - pass
     - 256 / 256 / 256 of 256
   * - 11
     - accumulator bank 11
     - ``g_bank[11].u_bank.u_sram.u_macro``
     - pass
     - 256 / 256 / 256 of 256
   * - 12
     - accumulator bank 12
     - ``g_bank[12].u_bank.u_sram.u_macro``
     - pass
     - 256 / 256 / 256 of 256
   * - 13
     - accumulator bank 13
     - ``g_bank[13].u_bank.u_sram.u_macro``
     - pass
     - 256 / 256 / 256 of 256
   * - 14
     - accumulator bank 14
     - ``g_bank[14].u_bank.u_sram.u_macro``
     - pass
     - 256 / 256 / 256 of 256
   * - 15
     - accumulator bank 15
     - ``g_bank[15].u_bank.u_sram.u_macro``
     - pass
     - 256 / 256 / 256 of 256
   * - 16
     - U hit buffer 0
     - ``g_plane[0].u_buffer.g_macro[0].u_sram.u_macro``
     - pass
     - 128 / 128 / 128 of 128
   * - 17
     - U hit buffer 1
     - ``g_plane[0].u_buffer.g_macro[1].u_sram.u_macro``
     - pass
     - 128 / 128 / 128 of 128
   * - 18
     - V hit buffer 0
     - ``g_plane[1].u_buffer.g_macro[0].u_sram.u_macro``
     - pass
     - 128 / 128 / 128 of 128
   * - 19
     - V hit buffer 1
     - ``g_plane[1].u_buffer.g_macro[1].u_sram.u_macro``
     - pass
     - 128 / 128 / 128 of 128
   * - 20
     - C hit buffer 0
     - ``g_plane[2].u_buffer.g_macro[0].u_sram.u_macro``
     - pass
     - 128 / 128 / 128 of 128
   * - 21
     - C hit buffer 1
     - ``g_plane[2].u_buffer.g_macro[1].u_sram.u_macro``
     - pass
     - 128 / 128 / 128 of 128

The same bench on the RTL (``mbist_rtl``) gives the same fail map and counts. The self-test
of the own checks plants a read bit stuck at 1 in the 256x64 model, and the netlist run then
reports MBIST_FAIL 0x00ffff (all 16 banks) and fails. Not covered: faults inside the macros'
arrays, which the behavioural models cannot have, and timing, since the run has no delays.
