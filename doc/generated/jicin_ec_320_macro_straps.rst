M8 straps over the macros
=========================

Written by flow/macro_straps.py from the floorplan DEF of run jicin_ec_320_r44 (release 4.4) (sha256 827ca0d36c423ce1...). A strap is held when its whole width lies within the macro, so that the macro's own M7 straps drop full via arrays on it. A strap that is not held but lies in the macro grid's 1 um halo is listed with the full via arrays that tie it to the macro. Strap positions are the centre lines in um.

.. list-table::
   :header-rows: 1

   * - Macro
     - Master
     - Rows (um)
     - VDD strap
     - VSS strap
   * - ``g_engine[0].u_engine.u_coef.u_macro``
     - fakeregfile_32x46
     - 71.28 to 88.08
     - 77.58, 85.58
     - 74.98, 82.98
   * - ``g_engine[0].u_engine.u_hist.u_macro``
     - fakeram7_64x28
     - 82.08 to 88.08
     - 85.58
     - 82.98
   * - ``g_engine[1].u_engine.u_coef.u_macro``
     - fakeregfile_32x46
     - 71.28 to 88.08
     - 77.58, 85.58
     - 74.98, 82.98
   * - ``g_engine[1].u_engine.u_hist.u_macro``
     - fakeram7_64x28
     - 82.08 to 88.08
     - 85.58
     - 82.98
   * - ``g_engine[2].u_engine.u_coef.u_macro``
     - fakeregfile_32x46
     - 30.24 to 47.04
     - 37.58, 45.58
     - 34.98, 42.98
   * - ``g_engine[2].u_engine.u_hist.u_macro``
     - fakeram7_64x28
     - 49.68 to 55.68
     - 53.58
     - 50.98
   * - ``g_engine[3].u_engine.u_coef.u_macro``
     - fakeregfile_32x46
     - 0.00 to 16.80
     - 5.58, 13.58
     - 2.98, 10.98
   * - ``g_engine[3].u_engine.u_hist.u_macro``
     - fakeram7_64x28
     - 2.16 to 8.16
     - 5.58
     - 2.98
   * - ``g_engine[4].u_engine.u_coef.u_macro``
     - fakeregfile_32x46
     - 6.48 to 23.28
     - 13.58, 21.58
     - 10.98, 18.98
   * - ``g_engine[4].u_engine.u_hist.u_macro``
     - fakeram7_64x28
     - 25.92 to 31.92
     - 29.58
     - 26.98
   * - ``u_ref_buffer.u_ram.u_macro``
     - fakeram7_256x32
     - 28.08 to 70.08
     - 29.58, 37.58, 45.58, 53.58, 61.58
     - 34.98, 42.98, 50.98, 58.98, 66.98
