M8 straps over the macros
=========================

Written by flow/macro_straps.py from the floorplan DEF of run r44 (release 4.4) (sha256 0ffe151c5e6a2257...). A strap is held when its whole width lies within the macro, so that the macro's own M7 straps drop full via arrays on it. A strap that is not held but lies in the macro grid's 1 um halo is listed with the full via arrays that tie it to the macro. Strap positions are the centre lines in um.

.. list-table::
   :header-rows: 1

   * - Macro
     - Master
     - Rows (um)
     - VDD strap
     - VSS strap
   * - ``g_engine[0].u_engine.u_coef.u_macro``
     - fakeregfile_32x46
     - 77.76 to 94.56
     - 84.82, 92.82
     - 82.22, 90.22
   * - ``g_engine[0].u_engine.u_hist.u_macro``
     - fakeram7_64x28
     - 88.56 to 94.56
     - 92.82
     - 90.22
   * - ``g_engine[1].u_engine.u_coef.u_macro``
     - fakeregfile_32x46
     - 77.76 to 94.56
     - 84.82, 92.82
     - 82.22, 90.22
   * - ``g_engine[1].u_engine.u_hist.u_macro``
     - fakeram7_64x28
     - 88.56 to 94.56
     - 92.82
     - 90.22
   * - ``g_engine[2].u_engine.u_coef.u_macro``
     - fakeregfile_32x46
     - 38.88 to 55.68
     - 44.82, 52.82
     - 42.22, 50.22
   * - ``g_engine[2].u_engine.u_hist.u_macro``
     - fakeram7_64x28
     - 58.32 to 64.32
     - 60.82
     - none held, halo 58.22 (6 full via arrays)
   * - ``g_engine[3].u_engine.u_coef.u_macro``
     - fakeregfile_32x46
     - 0.00 to 16.80
     - 4.82, 12.82
     - 2.22, 10.22
   * - ``g_engine[3].u_engine.u_hist.u_macro``
     - fakeram7_64x28
     - 0.00 to 6.00
     - 4.82
     - 2.22
   * - ``g_engine[4].u_engine.u_coef.u_macro``
     - fakeregfile_32x46
     - 0.00 to 16.80
     - 4.82, 12.82
     - 2.22, 10.22
   * - ``g_engine[4].u_engine.u_hist.u_macro``
     - fakeram7_64x28
     - 0.00 to 6.00
     - 4.82
     - 2.22
   * - ``g_engine[5].u_engine.u_coef.u_macro``
     - fakeregfile_32x46
     - 10.80 to 27.60
     - 12.82, 20.82
     - 18.22, 26.22
   * - ``g_engine[5].u_engine.u_hist.u_macro``
     - fakeram7_64x28
     - 30.24 to 36.24
     - none held, halo 28.82 (0 full via arrays), 36.82 (3 full via arrays)
     - 34.22
   * - ``u_ref_buffer.u_ram.u_macro``
     - fakeram7_256x32
     - 32.40 to 74.40
     - 36.82, 44.82, 52.82, 60.82, 68.82
     - 34.22, 42.22, 50.22, 58.22, 66.22
