..
   Written by scripts/worst_paths.py; do not edit by hand.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Check
     - Slack (ns)
     - Startpoint
     - Endpoint
     - Bound
   * - waitara_sps
     - func
     - fast_1p32V_m40C
     - setup
     - +3.4648
     - ``rx_b_eop``
     - ``u_rx_b.in_eop$_DFF_PN0_``
     - input port budget (2.300 ns outside)
   * - waitara_sps
     - func
     - fast_1p32V_m40C
     - hold
     - +0.0430
     - ``u_dline_b.store_descriptor[3]$_DFF_P_``
     - ``u_dline_b.u_desc.u_macro``
     - SRAM input hold (0.390 ns in its Liberty)
   * - waitara_sps
     - func
     - slow_1p08V_125C
     - setup
     - +0.7799
     - ``u_dline_b.u_data_0.u_macro``
     - ``u_dline_b.u_data_0.read_data[40]$_DFFE_PP_``
     - SRAM clock to output into a register
   * - waitara_sps
     - func
     - slow_1p08V_125C
     - hold
     - +0.1375
     - ``u_dline_b.pending_data[208]$_DFF_P_``
     - ``u_dline_b.u_data_3.u_macro``
     - SRAM input hold (1.001 ns in its Liberty)
   * - waitara_sps
     - func
     - typ_1p20V_25C
     - setup
     - +3.1717
     - ``rx_b_eop``
     - ``u_rx_b.in_eop$_DFF_PN0_``
     - input port budget (2.300 ns outside)
   * - waitara_sps
     - func
     - typ_1p20V_25C
     - hold
     - +0.0967
     - ``u_dline_b.pending_data[208]$_DFF_P_``
     - ``u_dline_b.u_data_3.u_macro``
     - SRAM input hold (0.608 ns in its Liberty)
   * - waitara_sps
     - shift
     - fast_1p32V_m40C
     - setup
     - +5.7503
     - ``u_rx_a.entry[6][0]$_DFFE_PP_``
     - ``u_rx_a.beat_data[0]$_DFFE_PP_``
     - crossing bound, set_max_delay 6.4 ns
   * - waitara_sps
     - shift
     - fast_1p32V_m40C
     - hold
     - +0.0656
     - ``u_dline_b.spare_data[73]$_DFF_P_``
     - ``u_dline_b.lower_beat[65]$_DFF_P_``
     - register to register logic
   * - waitara_sps
     - shift
     - slow_1p08V_125C
     - setup
     - +4.6868
     - ``u_rx_a.entry[6][0]$_DFFE_PP_``
     - ``u_rx_a.beat_data[0]$_DFFE_PP_``
     - crossing bound, set_max_delay 6.4 ns
   * - waitara_sps
     - shift
     - slow_1p08V_125C
     - hold
     - +0.2452
     - ``u_dline_b.spare_data[73]$_DFF_P_``
     - ``u_dline_b.lower_beat[65]$_DFF_P_``
     - register to register logic
   * - waitara_sps
     - shift
     - typ_1p20V_25C
     - setup
     - +5.3721
     - ``u_rx_a.entry[6][0]$_DFFE_PP_``
     - ``u_rx_a.beat_data[0]$_DFFE_PP_``
     - crossing bound, set_max_delay 6.4 ns
   * - waitara_sps
     - shift
     - typ_1p20V_25C
     - hold
     - +0.1302
     - ``u_dline_b.spare_data[73]$_DFF_P_``
     - ``u_dline_b.lower_beat[65]$_DFF_P_``
     - register to register logic
   * - waitara_sps_eco
     - func
     - fast_1p32V_m40C
     - setup
     - +3.4127
     - ``rx_b_data[2]``
     - ``u_rx_b.in_data[2]$_DFF_P_``
     - input port budget (2.300 ns outside)
   * - waitara_sps_eco
     - func
     - fast_1p32V_m40C
     - hold
     - +0.0503
     - ``u_dline_a.store_descriptor[4]$_DFF_P_``
     - ``u_dline_a.u_desc.u_macro``
     - SRAM input hold (0.391 ns in its Liberty)
   * - waitara_sps_eco
     - func
     - slow_1p08V_125C
     - setup
     - +0.5330
     - ``u_parse_b.ev_flow[2]$_DFF_PN0_``
     - ``u_counters.g_row[1].row[4][31]$_DFF_PN0_``
     - register to register logic
   * - waitara_sps_eco
     - func
     - slow_1p08V_125C
     - hold
     - +0.1968
     - ``u_dline_a.pending_data[127]$_DFF_P_``
     - ``u_dline_a.u_data_1.u_macro``
     - SRAM input hold (1.009 ns in its Liberty)
   * - waitara_sps_eco
     - func
     - typ_1p20V_25C
     - setup
     - +3.1393
     - ``rx_b_eop``
     - ``u_rx_b.in_eop$_DFF_PN0_``
     - input port budget (2.300 ns outside)
   * - waitara_sps_eco
     - func
     - typ_1p20V_25C
     - hold
     - +0.1265
     - ``u_dline_a.store_descriptor[4]$_DFF_P_``
     - ``u_dline_a.u_desc.u_macro``
     - SRAM input hold (0.605 ns in its Liberty)
   * - waitara_sps_eco
     - shift
     - fast_1p32V_m40C
     - setup
     - +5.6301
     - ``u_rx_a.entry[1][0]$_DFFE_PP_``
     - ``u_rx_a.beat_data[0]$_DFFE_PP_``
     - crossing bound, set_max_delay 6.4 ns
   * - waitara_sps_eco
     - shift
     - fast_1p32V_m40C
     - hold
     - +0.0664
     - ``u_dline_b.spare_data[73]$_DFF_P_``
     - ``u_dline_b.lower_beat[65]$_DFF_P_``
     - register to register logic
   * - waitara_sps_eco
     - shift
     - slow_1p08V_125C
     - setup
     - +4.3730
     - ``u_rx_a.entry[1][0]$_DFFE_PP_``
     - ``u_rx_a.beat_data[0]$_DFFE_PP_``
     - crossing bound, set_max_delay 6.4 ns
   * - waitara_sps_eco
     - shift
     - slow_1p08V_125C
     - hold
     - +0.2548
     - ``u_dline_b.spare_data[73]$_DFF_P_``
     - ``u_dline_b.lower_beat[65]$_DFF_P_``
     - register to register logic
   * - waitara_sps_eco
     - shift
     - typ_1p20V_25C
     - setup
     - +5.1901
     - ``u_rx_a.entry[1][0]$_DFFE_PP_``
     - ``u_rx_a.beat_data[0]$_DFFE_PP_``
     - crossing bound, set_max_delay 6.4 ns
   * - waitara_sps_eco
     - shift
     - typ_1p20V_25C
     - hold
     - +0.1326
     - ``u_dline_b.spare_data[73]$_DFF_P_``
     - ``u_dline_b.lower_beat[65]$_DFF_P_``
     - register to register logic

waitara_sps, func, fast_1p32V_m40C, setup:

.. code-block:: text

        1    3.5077    0.0140    0.0021    2.7263 ^ rx_b_eop (in)
                       0.2453    0.0237    2.9428 ^ u_rx_b.in_eop$_DFF_PN0_/D (sg13g2_sdfrbpq_2)
                                           2.9428   data arrival time
                                 2.3000    2.7241 ^ input external delay
                                -0.1920    6.5800   clock uncertainty
                                -0.1724    6.4076   library setup time
                                           6.4076   data required time
                                           3.4648   slack (MET)

waitara_sps, func, fast_1p32V_m40C, hold:

.. code-block:: text

                       0.0306    0.0016    1.2486 ^ u_dline_b.store_descriptor[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                       0.0339    0.0003    1.7435 ^ u_dline_b.u_desc.u_macro/A_DIN[3] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                                           1.7435   data arrival time
                                 0.0500    1.3820   clock uncertainty
                                 0.3895    1.7005   library hold time
                                           1.7005   data required time
                                           0.0430   slack (MET)

waitara_sps, func, slow_1p08V_125C, setup:

.. code-block:: text

                       0.0525    0.0004    3.0116 ^ u_dline_b.u_data_0.u_macro/A_CLK (RM_IHPSG13_1P_2048x64_c2_bm_bist)
                       0.0479    0.0001   12.8191 ^ u_dline_b.u_data_0.read_data[40]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)
                                          12.8191   data arrival time
                                -0.3430   13.8170   clock uncertainty
                                -0.3218   13.5990   library setup time
                                          13.5990   data required time
                                           0.7799   slack (MET)

waitara_sps, func, slow_1p08V_125C, hold:

.. code-block:: text

                       0.0771    0.0016    2.7495 ^ u_dline_b.pending_data[208]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                       0.0767    0.0003    4.0406 ^ u_dline_b.u_data_3.u_macro/A_DIN[16] (RM_IHPSG13_1P_2048x64_c2_bm_bist)
                                           4.0406   data arrival time
                                 0.0500    3.0372   clock uncertainty
                                 1.0012    3.9030   library hold time
                                           3.9030   data required time
                                           0.1375   slack (MET)

waitara_sps, func, typ_1p20V_25C, setup:

.. code-block:: text

        1    3.4743    0.0207    0.0031    2.9054 ^ rx_b_eop (in)
                       0.4256    0.0268    3.2715 ^ u_rx_b.in_eop$_DFF_PN0_/D (sg13g2_sdfrbpq_2)
                                           3.2715   data arrival time
                                 2.3000    2.9024 ^ input external delay
                                -0.1920    6.7375   clock uncertainty
                                -0.2943    6.4432   library setup time
                                           6.4432   data required time
                                           3.1717   slack (MET)

waitara_sps, func, typ_1p20V_25C, hold:

.. code-block:: text

                       0.0502    0.0016    1.7949 ^ u_dline_b.pending_data[208]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                       0.0478    0.0003    2.5989 ^ u_dline_b.u_data_3.u_macro/A_DIN[16] (RM_IHPSG13_1P_2048x64_c2_bm_bist)
                                           2.5989   data arrival time
                                 0.0500    1.9840   clock uncertainty
                                 0.6081    2.5021   library hold time
                                           2.5021   data required time
                                           0.0967   slack (MET)

waitara_sps, shift, fast_1p32V_m40C, setup:

.. code-block:: text

                       0.0209    0.0000    0.0000 ^ u_rx_a.entry[6][0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                       0.0222    0.0003    0.5193 v u_rx_a.beat_data[0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                           0.5193   data arrival time
                                 6.4000    6.4000   max_delay
                                -0.1303    6.2697   library setup time
                                           6.2697   data required time
                                           5.7503   slack (MET)

waitara_sps, shift, fast_1p32V_m40C, hold:

.. code-block:: text

                       0.0325    0.0012    1.2330 ^ u_dline_b.spare_data[73]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                       0.0274    0.0002    1.3666 v u_dline_b.lower_beat[65]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                           1.3666   data arrival time
                                 0.0500    1.4587   clock uncertainty
                                -0.0943    1.3010   library hold time
                                           1.3010   data required time
                                           0.0656   slack (MET)

waitara_sps, shift, slow_1p08V_125C, setup:

.. code-block:: text

                       0.0476    0.0000    0.0000 ^ u_rx_a.entry[6][0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                       0.0567    0.0003    1.3772 v u_rx_a.beat_data[0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                           1.3772   data arrival time
                                 6.4000    6.4000   max_delay
                                -0.3360    6.0640   library setup time
                                           6.0640   data required time
                                           4.6868   slack (MET)

waitara_sps, shift, slow_1p08V_125C, hold:

.. code-block:: text

                       0.0735    0.0011    2.7306 ^ u_dline_b.spare_data[73]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                       0.0635    0.0002    3.0553 v u_dline_b.lower_beat[65]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                           3.0553   data arrival time
                                 0.0500    3.1821   clock uncertainty
                                -0.2366    2.8101   library hold time
                                           2.8101   data required time
                                           0.2452   slack (MET)

waitara_sps, shift, typ_1p20V_25C, setup:

.. code-block:: text

                       0.0309    0.0000    0.0000 ^ u_rx_a.entry[6][0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                       0.0338    0.0003    0.8185 v u_rx_a.beat_data[0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                           0.8185   data arrival time
                                 6.4000    6.4000   max_delay
                                -0.2095    6.1905   library setup time
                                           6.1905   data required time
                                           5.3721   slack (MET)

waitara_sps, shift, typ_1p20V_25C, hold:

.. code-block:: text

                       0.0479    0.0012    1.7777 ^ u_dline_b.spare_data[73]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                       0.0483    0.0002    1.9750 ^ u_dline_b.lower_beat[65]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                           1.9750   data arrival time
                                 0.0500    2.0878   clock uncertainty
                                -0.1531    1.8448   library hold time
                                           1.8448   data required time
                                           0.1302   slack (MET)

waitara_sps_eco, func, fast_1p32V_m40C, setup:

.. code-block:: text

        1   45.9877    0.0332    0.0298    2.7629 v rx_b_data[2] (in)
                       0.0267    0.0003    3.0395 v u_rx_b.in_data[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           3.0395   data arrival time
                                 2.3000    2.7331 v input external delay
                                -0.1920    6.5857   clock uncertainty
                                -0.1335    6.4522   library setup time
                                           6.4522   data required time
                                           3.4127   slack (MET)

waitara_sps_eco, func, fast_1p32V_m40C, hold:

.. code-block:: text

                       0.0352    0.0022    1.3065 ^ u_dline_a.store_descriptor[4]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                       0.0319    0.0002    1.7629 ^ u_dline_a.u_desc.u_macro/A_DIN[4] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                                           1.7629   data arrival time
                                 0.0500    1.4242   clock uncertainty
                                 0.3912    1.7126   library hold time
                                           1.7126   data required time
                                           0.0503   slack (MET)

waitara_sps_eco, func, slow_1p08V_125C, setup:

.. code-block:: text

                       0.0876    0.0038    3.1869 ^ u_parse_b.ev_flow[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                       0.0733    0.0001   13.0848 v u_counters.g_row[1].row[4][31]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                          13.0848   data arrival time
                                -0.3430   13.8796   clock uncertainty
                                -0.3455   13.6178   library setup time
                                          13.6178   data required time
                                           0.5330   slack (MET)

waitara_sps_eco, func, slow_1p08V_125C, hold:

.. code-block:: text

                       0.0489    0.0026    2.8162 ^ u_dline_a.pending_data[127]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                       0.0762    0.0002    4.0964 ^ u_dline_a.u_data_1.u_macro/A_DIN[63] (RM_IHPSG13_1P_2048x64_c2_bm_bist)
                                           4.0964   data arrival time
                                 0.0500    3.0895   clock uncertainty
                                 1.0088    3.8996   library hold time
                                           3.8996   data required time
                                           0.1968   slack (MET)

waitara_sps_eco, func, typ_1p20V_25C, setup:

.. code-block:: text

        1    3.5703    0.0208    0.0032    2.9192 ^ rx_b_eop (in)
                       0.4581    0.0288    3.3095 ^ u_rx_b.in_eop$_DFF_PN0_/D (sg13g2_sdfrbpq_2)
                                           3.3095   data arrival time
                                 2.3000    2.9161 ^ input external delay
                                -0.1920    6.7513   clock uncertainty
                                -0.3026    6.4488   library setup time
                                           6.4488   data required time
                                           3.1393   slack (MET)

waitara_sps_eco, func, typ_1p20V_25C, hold:

.. code-block:: text

                       0.0528    0.0022    1.8985 ^ u_dline_a.store_descriptor[4]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                       0.0499    0.0002    2.6304 ^ u_dline_a.u_desc.u_macro/A_DIN[4] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                                           2.6304   data arrival time
                                 0.0500    2.0465   clock uncertainty
                                 0.6054    2.5039   library hold time
                                           2.5039   data required time
                                           0.1265   slack (MET)

waitara_sps_eco, shift, fast_1p32V_m40C, setup:

.. code-block:: text

                       0.0216    0.0000    0.0000 ^ u_rx_a.entry[1][0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                       0.0194    0.0003    0.6404 v u_rx_a.beat_data[0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                           0.6404   data arrival time
                                 6.4000    6.4000   max_delay
                                -0.1294    6.2706   library setup time
                                           6.2706   data required time
                                           5.6301   slack (MET)

waitara_sps_eco, shift, fast_1p32V_m40C, hold:

.. code-block:: text

                       0.0328    0.0012    1.2608 ^ u_dline_b.spare_data[73]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                       0.0276    0.0002    1.3946 v u_dline_b.lower_beat[65]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                           1.3946   data arrival time
                                 0.0500    1.4875   clock uncertainty
                                -0.0943    1.3282   library hold time
                                           1.3282   data required time
                                           0.0664   slack (MET)

waitara_sps_eco, shift, slow_1p08V_125C, setup:

.. code-block:: text

                       0.0500    0.0000    0.0000 ^ u_rx_a.entry[1][0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                       0.0488    0.0003    1.6953 v u_rx_a.beat_data[0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                           1.6953   data arrival time
                                 6.4000    6.4000   max_delay
                                -0.3317    6.0683   library setup time
                                           6.0683   data required time
                                           4.3730   slack (MET)

waitara_sps_eco, shift, slow_1p08V_125C, hold:

.. code-block:: text

                       0.0744    0.0012    2.7954 ^ u_dline_b.spare_data[73]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                       0.0638    0.0002    3.1209 v u_dline_b.lower_beat[65]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                           3.1209   data arrival time
                                 0.0500    3.2415   clock uncertainty
                                -0.2364    2.8661   library hold time
                                           2.8661   data required time
                                           0.2548   slack (MET)

waitara_sps_eco, shift, typ_1p20V_25C, setup:

.. code-block:: text

                       0.0322    0.0000    0.0000 ^ u_rx_a.entry[1][0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                       0.0290    0.0003    1.0025 v u_rx_a.beat_data[0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                           1.0025   data arrival time
                                 6.4000    6.4000   max_delay
                                -0.2074    6.1926   library setup time
                                           6.1926   data required time
                                           5.1901   slack (MET)

waitara_sps_eco, shift, typ_1p20V_25C, hold:

.. code-block:: text

                       0.0485    0.0012    1.8201 ^ u_dline_b.spare_data[73]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                       0.0476    0.0002    2.0169 ^ u_dline_b.lower_beat[65]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                           2.0169   data arrival time
                                 0.0500    2.1295   clock uncertainty
                                -0.1528    1.8843   library hold time
                                           1.8843   data required time
                                           0.1326   slack (MET)
