.. =============================================================================
.. pin_plan.rst - pins of both levels and the PLL keep-out
.. =============================================================================

.. Written by scripts/pin_plan.tcl (make pin-plan) from the routed databases.
.. Rerun it after any change of the floorplan instead of editing this file.

=======================
Tenrec-RTMR Pin Plan
=======================

The pins of the partition ``rtmr_port`` and of the top ``rtmr_top`` are
listed as placed in their routed databases. Coordinates are in um from the
lower left corner of each level's die. The partition is listed as its
unmirrored master, whose inner long edge is west. ``u_port0`` and
``u_port1`` are placed mirrored about the vertical axis (MY). The ECO keeps
every pin of the partition, so the table serves both revisions.

1. Partition Pins
=================

The die of ``rtmr_port`` spans 73.440 x 146.880 um. Its 285 signal pins are listed below, each at the centre of its shape.

========================================  =========  =======  =====  =========  =========
Pin                                       Direction  Edge     Layer  x          y
========================================  =========  =======  =====  =========  =========
``core_clk``                              input      west     M4     0.042      72.972
``core_rst_n``                            input      west     M4     0.042      73.932
``d0_rx_clk``                             input      south    M5     8.028      0.042
``d0_rx_data[0]``                         input      south    M5     9.708      0.042
``d0_rx_data[1]``                         input      south    M5     10.284     0.042
``d0_rx_data[2]``                         input      south    M5     10.860     0.042
``d0_rx_data[3]``                         input      south    M5     11.388     0.042
``d0_rx_data[4]``                         input      south    M5     12.444     0.042
``d0_rx_data[5]``                         input      south    M5     13.020     0.042
``d0_rx_data[6]``                         input      south    M5     13.548     0.042
``d0_rx_data[7]``                         input      south    M5     14.124     0.042
``d0_rx_data[8]``                         input      south    M5     14.700     0.042
``d0_rx_data[9]``                         input      south    M5     15.276     0.042
``d0_rx_data[10]``                        input      south    M5     15.804     0.042
``d0_rx_data[11]``                        input      south    M5     16.380     0.042
``d0_rx_data[12]``                        input      south    M5     17.484     0.042
``d0_rx_data[13]``                        input      south    M5     18.060     0.042
``d0_rx_data[14]``                        input      south    M5     18.588     0.042
``d0_rx_data[15]``                        input      south    M5     19.164     0.042
``d0_rx_data[16]``                        input      south    M5     19.740     0.042
``d0_rx_data[17]``                        input      south    M5     20.268     0.042
``d0_rx_data[18]``                        input      south    M5     20.844     0.042
``d0_rx_data[19]``                        input      south    M5     21.420     0.042
``d0_rx_rst_n``                           input      south    M5     8.604      0.042
``d0_rx_valid``                           input      south    M5     9.132      0.042
``d0_tx_data[0]``                         output     south    M5     23.004     0.042
``d0_tx_data[1]``                         output     south    M5     23.580     0.042
``d0_tx_data[2]``                         output     south    M5     24.156     0.042
``d0_tx_data[3]``                         output     south    M5     24.684     0.042
``d0_tx_data[4]``                         output     south    M5     25.260     0.042
``d0_tx_data[5]``                         output     south    M5     25.836     0.042
``d0_tx_data[6]``                         output     south    M5     26.412     0.042
``d0_tx_data[7]``                         output     south    M5     26.940     0.042
``d0_tx_data[8]``                         output     south    M5     27.516     0.042
``d0_tx_data[9]``                         output     south    M5     28.620     0.042
``d0_tx_data[10]``                        output     south    M5     29.196     0.042
``d0_tx_data[11]``                        output     south    M5     29.724     0.042
``d0_tx_data[12]``                        output     south    M5     30.300     0.042
``d0_tx_data[13]``                        output     south    M5     30.876     0.042
``d0_tx_data[14]``                        output     south    M5     31.404     0.042
``d0_tx_data[15]``                        output     south    M5     31.980     0.042
``d0_tx_data[16]``                        output     south    M5     32.556     0.042
``d0_tx_data[17]``                        output     south    M5     33.132     0.042
``d0_tx_data[18]``                        output     south    M5     34.140     0.042
``d0_tx_data[19]``                        output     south    M5     34.716     0.042
``d0_tx_valid``                           output     south    M5     21.996     0.042
``d1_rx_clk``                             input      south    M5     65.436     0.042
``d1_rx_data[0]``                         input      south    M5     51.996     0.042
``d1_rx_data[1]``                         input      south    M5     52.524     0.042
``d1_rx_data[2]``                         input      south    M5     53.100     0.042
``d1_rx_data[3]``                         input      south    M5     53.676     0.042
``d1_rx_data[4]``                         input      south    M5     54.252     0.042
``d1_rx_data[5]``                         input      south    M5     55.308     0.042
``d1_rx_data[6]``                         input      south    M5     55.836     0.042
``d1_rx_data[7]``                         input      south    M5     56.412     0.042
``d1_rx_data[8]``                         input      south    M5     56.988     0.042
``d1_rx_data[9]``                         input      south    M5     57.564     0.042
``d1_rx_data[10]``                        input      south    M5     58.140     0.042
``d1_rx_data[11]``                        input      south    M5     58.668     0.042
``d1_rx_data[12]``                        input      south    M5     59.244     0.042
``d1_rx_data[13]``                        input      south    M5     59.820     0.042
``d1_rx_data[14]``                        input      south    M5     60.924     0.042
``d1_rx_data[15]``                        input      south    M5     61.452     0.042
``d1_rx_data[16]``                        input      south    M5     62.028     0.042
``d1_rx_data[17]``                        input      south    M5     62.604     0.042
``d1_rx_data[18]``                        input      south    M5     63.180     0.042
``d1_rx_data[19]``                        input      south    M5     63.756     0.042
``d1_rx_rst_n``                           input      south    M5     64.860     0.042
``d1_rx_valid``                           input      south    M5     64.284     0.042
``d1_tx_data[0]``                         output     south    M5     39.084     0.042
``d1_tx_data[1]``                         output     south    M5     39.660     0.042
``d1_tx_data[2]``                         output     south    M5     40.236     0.042
``d1_tx_data[3]``                         output     south    M5     40.764     0.042
``d1_tx_data[4]``                         output     south    M5     41.340     0.042
``d1_tx_data[5]``                         output     south    M5     41.916     0.042
``d1_tx_data[6]``                         output     south    M5     42.492     0.042
``d1_tx_data[7]``                         output     south    M5     43.068     0.042
``d1_tx_data[8]``                         output     south    M5     43.596     0.042
``d1_tx_data[9]``                         output     south    M5     44.652     0.042
``d1_tx_data[10]``                        output     south    M5     45.228     0.042
``d1_tx_data[11]``                        output     south    M5     45.804     0.042
``d1_tx_data[12]``                        output     south    M5     46.332     0.042
``d1_tx_data[13]``                        output     south    M5     46.908     0.042
``d1_tx_data[14]``                        output     south    M5     47.484     0.042
``d1_tx_data[15]``                        output     south    M5     48.060     0.042
``d1_tx_data[16]``                        output     south    M5     48.636     0.042
``d1_tx_data[17]``                        output     south    M5     49.164     0.042
``d1_tx_data[18]``                        output     south    M5     50.268     0.042
``d1_tx_data[19]``                        output     south    M5     50.844     0.042
``d1_tx_valid``                           output     south    M5     51.420     0.042
``h0_rx_clk``                             input      north    M5     8.028      146.838
``h0_rx_data[0]``                         input      north    M5     9.708      146.838
``h0_rx_data[1]``                         input      north    M5     10.284     146.838
``h0_rx_data[2]``                         input      north    M5     10.860     146.838
``h0_rx_data[3]``                         input      north    M5     11.388     146.838
``h0_rx_data[4]``                         input      north    M5     12.444     146.838
``h0_rx_data[5]``                         input      north    M5     13.020     146.838
``h0_rx_data[6]``                         input      north    M5     13.548     146.838
``h0_rx_data[7]``                         input      north    M5     14.124     146.838
``h0_rx_data[8]``                         input      north    M5     14.700     146.838
``h0_rx_data[9]``                         input      north    M5     15.276     146.838
``h0_rx_data[10]``                        input      north    M5     15.804     146.838
``h0_rx_data[11]``                        input      north    M5     16.380     146.838
``h0_rx_data[12]``                        input      north    M5     17.484     146.838
``h0_rx_data[13]``                        input      north    M5     18.060     146.838
``h0_rx_data[14]``                        input      north    M5     18.588     146.838
``h0_rx_data[15]``                        input      north    M5     19.164     146.838
``h0_rx_data[16]``                        input      north    M5     19.740     146.838
``h0_rx_data[17]``                        input      north    M5     20.268     146.838
``h0_rx_data[18]``                        input      north    M5     20.844     146.838
``h0_rx_data[19]``                        input      north    M5     21.420     146.838
``h0_rx_rst_n``                           input      north    M5     8.604      146.838
``h0_rx_valid``                           input      north    M5     9.132      146.838
``h0_tx_data[0]``                         output     north    M5     23.004     146.838
``h0_tx_data[1]``                         output     north    M5     23.580     146.838
``h0_tx_data[2]``                         output     north    M5     24.156     146.838
``h0_tx_data[3]``                         output     north    M5     24.684     146.838
``h0_tx_data[4]``                         output     north    M5     25.260     146.838
``h0_tx_data[5]``                         output     north    M5     25.836     146.838
``h0_tx_data[6]``                         output     north    M5     26.412     146.838
``h0_tx_data[7]``                         output     north    M5     26.940     146.838
``h0_tx_data[8]``                         output     north    M5     27.516     146.838
``h0_tx_data[9]``                         output     north    M5     28.620     146.838
``h0_tx_data[10]``                        output     north    M5     29.196     146.838
``h0_tx_data[11]``                        output     north    M5     29.724     146.838
``h0_tx_data[12]``                        output     north    M5     30.300     146.838
``h0_tx_data[13]``                        output     north    M5     30.876     146.838
``h0_tx_data[14]``                        output     north    M5     31.404     146.838
``h0_tx_data[15]``                        output     north    M5     31.980     146.838
``h0_tx_data[16]``                        output     north    M5     32.556     146.838
``h0_tx_data[17]``                        output     north    M5     33.132     146.838
``h0_tx_data[18]``                        output     north    M5     34.140     146.838
``h0_tx_data[19]``                        output     north    M5     34.716     146.838
``h0_tx_valid``                           output     north    M5     21.996     146.838
``h1_rx_clk``                             input      north    M5     65.436     146.838
``h1_rx_data[0]``                         input      north    M5     51.996     146.838
``h1_rx_data[1]``                         input      north    M5     52.524     146.838
``h1_rx_data[2]``                         input      north    M5     53.100     146.838
``h1_rx_data[3]``                         input      north    M5     53.676     146.838
``h1_rx_data[4]``                         input      north    M5     54.252     146.838
``h1_rx_data[5]``                         input      north    M5     55.308     146.838
``h1_rx_data[6]``                         input      north    M5     55.836     146.838
``h1_rx_data[7]``                         input      north    M5     56.412     146.838
``h1_rx_data[8]``                         input      north    M5     56.988     146.838
``h1_rx_data[9]``                         input      north    M5     57.564     146.838
``h1_rx_data[10]``                        input      north    M5     58.140     146.838
``h1_rx_data[11]``                        input      north    M5     58.668     146.838
``h1_rx_data[12]``                        input      north    M5     59.244     146.838
``h1_rx_data[13]``                        input      north    M5     59.820     146.838
``h1_rx_data[14]``                        input      north    M5     60.924     146.838
``h1_rx_data[15]``                        input      north    M5     61.452     146.838
``h1_rx_data[16]``                        input      north    M5     62.028     146.838
``h1_rx_data[17]``                        input      north    M5     62.604     146.838
``h1_rx_data[18]``                        input      north    M5     63.180     146.838
``h1_rx_data[19]``                        input      north    M5     63.756     146.838
``h1_rx_rst_n``                           input      north    M5     64.860     146.838
``h1_rx_valid``                           input      north    M5     64.284     146.838
``h1_tx_data[0]``                         output     north    M5     39.084     146.838
``h1_tx_data[1]``                         output     north    M5     39.660     146.838
``h1_tx_data[2]``                         output     north    M5     40.236     146.838
``h1_tx_data[3]``                         output     north    M5     40.764     146.838
``h1_tx_data[4]``                         output     north    M5     41.340     146.838
``h1_tx_data[5]``                         output     north    M5     41.916     146.838
``h1_tx_data[6]``                         output     north    M5     42.492     146.838
``h1_tx_data[7]``                         output     north    M5     43.068     146.838
``h1_tx_data[8]``                         output     north    M5     43.596     146.838
``h1_tx_data[9]``                         output     north    M5     44.652     146.838
``h1_tx_data[10]``                        output     north    M5     45.228     146.838
``h1_tx_data[11]``                        output     north    M5     45.804     146.838
``h1_tx_data[12]``                        output     north    M5     46.332     146.838
``h1_tx_data[13]``                        output     north    M5     46.908     146.838
``h1_tx_data[14]``                        output     north    M5     47.484     146.838
``h1_tx_data[15]``                        output     north    M5     48.060     146.838
``h1_tx_data[16]``                        output     north    M5     48.636     146.838
``h1_tx_data[17]``                        output     north    M5     49.164     146.838
``h1_tx_data[18]``                        output     north    M5     50.268     146.838
``h1_tx_data[19]``                        output     north    M5     50.844     146.838
``h1_tx_valid``                           output     north    M5     51.420     146.838
``link_dn_data[0]``                       input      west     M4     0.042      45.132
``link_dn_data[1]``                       input      west     M4     0.042      45.996
``link_dn_data[2]``                       input      west     M4     0.042      46.860
``link_dn_data[3]``                       input      west     M4     0.042      47.676
``link_dn_data[4]``                       input      west     M4     0.042      48.540
``link_dn_data[5]``                       input      west     M4     0.042      49.404
``link_dn_data[6]``                       input      west     M4     0.042      50.220
``link_dn_data[7]``                       input      west     M4     0.042      51.084
``link_dn_data[8]``                       input      west     M4     0.042      51.948
``link_dn_data[9]``                       input      west     M4     0.042      52.764
``link_dn_data[10]``                      input      west     M4     0.042      53.628
``link_dn_data[11]``                      input      west     M4     0.042      54.492
``link_dn_data[12]``                      input      west     M4     0.042      55.308
``link_dn_data[13]``                      input      west     M4     0.042      56.172
``link_dn_data[14]``                      input      west     M4     0.042      57.036
``link_dn_data[15]``                      input      west     M4     0.042      57.852
``link_dn_data[16]``                      input      west     M4     0.042      58.716
``link_dn_data[17]``                      input      west     M4     0.042      59.580
``link_dn_data[18]``                      input      west     M4     0.042      60.396
``link_dn_data[19]``                      input      west     M4     0.042      61.260
``link_dn_data[20]``                      input      west     M4     0.042      62.124
``link_dn_data[21]``                      input      west     M4     0.042      62.940
``link_dn_data[22]``                      input      west     M4     0.042      63.804
``link_dn_data[23]``                      input      west     M4     0.042      64.668
``link_dn_data[24]``                      input      west     M4     0.042      65.484
``link_dn_data[25]``                      input      west     M4     0.042      66.348
``link_dn_data[26]``                      input      west     M4     0.042      67.212
``link_dn_data[27]``                      input      west     M4     0.042      68.028
``link_dn_data[28]``                      input      west     M4     0.042      68.892
``link_dn_data[29]``                      input      west     M4     0.042      69.756
``link_dn_data[30]``                      input      west     M4     0.042      70.572
``link_dn_data[31]``                      input      west     M4     0.042      71.436
``link_dn_ready``                         output     west     M4     0.042      43.452
``link_dn_valid``                         input      west     M4     0.042      44.316
``link_up_data[0]``                       output     west     M4     0.042      75.468
``link_up_data[1]``                       output     west     M4     0.042      76.332
``link_up_data[2]``                       output     west     M4     0.042      77.148
``link_up_data[3]``                       output     west     M4     0.042      78.012
``link_up_data[4]``                       output     west     M4     0.042      78.876
``link_up_data[5]``                       output     west     M4     0.042      79.692
``link_up_data[6]``                       output     west     M4     0.042      80.556
``link_up_data[7]``                       output     west     M4     0.042      81.372
``link_up_data[8]``                       output     west     M4     0.042      82.236
``link_up_data[9]``                       output     west     M4     0.042      83.100
``link_up_data[10]``                      output     west     M4     0.042      83.916
``link_up_data[11]``                      output     west     M4     0.042      84.780
``link_up_data[12]``                      output     west     M4     0.042      85.644
``link_up_data[13]``                      output     west     M4     0.042      86.460
``link_up_data[14]``                      output     west     M4     0.042      87.324
``link_up_data[15]``                      output     west     M4     0.042      88.188
``link_up_data[16]``                      output     west     M4     0.042      89.004
``link_up_data[17]``                      output     west     M4     0.042      89.868
``link_up_data[18]``                      output     west     M4     0.042      90.684
``link_up_data[19]``                      output     west     M4     0.042      91.548
``link_up_data[20]``                      output     west     M4     0.042      92.412
``link_up_data[21]``                      output     west     M4     0.042      93.228
``link_up_data[22]``                      output     west     M4     0.042      94.092
``link_up_data[23]``                      output     west     M4     0.042      94.956
``link_up_data[24]``                      output     west     M4     0.042      95.772
``link_up_data[25]``                      output     west     M4     0.042      96.636
``link_up_data[26]``                      output     west     M4     0.042      97.500
``link_up_data[27]``                      output     west     M4     0.042      98.316
``link_up_data[28]``                      output     west     M4     0.042      99.180
``link_up_data[29]``                      output     west     M4     0.042      99.996
``link_up_data[30]``                      output     west     M4     0.042      100.860
``link_up_data[31]``                      output     west     M4     0.042      101.724
``link_up_ready``                         input      west     M4     0.042      103.404
``link_up_valid``                         output     west     M4     0.042      102.540
``ring_clk``                              input      west     M4     0.042      106.476
``ring_in_data[0]``                       input      west     M4     0.042      108.060
``ring_in_data[1]``                       input      west     M4     0.042      108.588
``ring_in_data[2]``                       input      west     M4     0.042      109.068
``ring_in_data[3]``                       input      west     M4     0.042      109.596
``ring_in_data[4]``                       input      west     M4     0.042      110.124
``ring_in_data[5]``                       input      west     M4     0.042      110.652
``ring_in_data[6]``                       input      west     M4     0.042      111.180
``ring_in_data[7]``                       input      west     M4     0.042      111.708
``ring_in_valid``                         input      west     M4     0.042      107.532
``ring_out_data[0]``                      output     west     M4     0.042      112.764
``ring_out_data[1]``                      output     west     M4     0.042      113.292
``ring_out_data[2]``                      output     west     M4     0.042      113.820
``ring_out_data[3]``                      output     west     M4     0.042      114.300
``ring_out_data[4]``                      output     west     M4     0.042      114.828
``ring_out_data[5]``                      output     west     M4     0.042      115.356
``ring_out_data[6]``                      output     west     M4     0.042      115.884
``ring_out_data[7]``                      output     west     M4     0.042      116.412
``ring_out_valid``                        output     west     M4     0.042      112.236
``ring_rst_n``                            input      west     M4     0.042      107.004
``scan_en``                               input      west     M4     0.042      21.468
``scan_in[0]``                            input      west     M4     0.042      23.484
``scan_in[1]``                            input      west     M4     0.042      25.452
``scan_in[2]``                            input      west     M4     0.042      27.468
``scan_in[3]``                            input      west     M4     0.042      29.436
``scan_in[4]``                            input      west     M4     0.042      31.452
``scan_in[5]``                            input      west     M4     0.042      33.420
``scan_in[6]``                            input      west     M4     0.042      35.436
``scan_in[7]``                            input      west     M4     0.042      37.404
``scan_in[8]``                            input      west     M4     0.042      39.420
``scan_out[0]``                           output     west     M4     0.042      119.484
``scan_out[1]``                           output     west     M4     0.042      120.252
``scan_out[2]``                           output     west     M4     0.042      120.972
``scan_out[3]``                           output     west     M4     0.042      121.740
``scan_out[4]``                           output     west     M4     0.042      122.460
``scan_out[5]``                           output     west     M4     0.042      123.228
``scan_out[6]``                           output     west     M4     0.042      123.948
``scan_out[7]``                           output     west     M4     0.042      124.716
``scan_out[8]``                           output     west     M4     0.042      125.436
========================================  =========  =======  =====  =========  =========

The supply pins are vertical straps, listed below by layer with the x of
each strap's centre. The via landings are the short shapes at which the
straps meet the vias below them.

======  ============  =========  ======  ===========================================================================================================================
Pin     Layer         Width      Shapes  x of each strap
======  ============  =========  ======  ===========================================================================================================================
VDD     M5            0.120      16      1.092, 3.076, 6.492, 11.892, 17.292, 22.692, 28.092, 33.492, 38.892, 44.292, 49.692, 55.092, 60.492, 65.892, 70.436, 71.292
VDD     via landings             828
VSS     M5            0.120      16      0.900, 2.884, 6.300, 11.700, 17.100, 22.500, 27.900, 33.300, 38.700, 44.100, 49.500, 54.900, 60.300, 65.700, 70.244, 71.100
VSS     via landings             832
======  ============  =========  ======  ===========================================================================================================================

2. Top Pins
===========

The die of ``rtmr_top`` spans 389.664 x 155.520 um. Its 821 signal pins are listed below, each at the centre of its shape.

========================================  =========  =======  =====  =========  =========
Pin                                       Direction  Edge     Layer  x          y
========================================  =========  =======  =====  =========  =========
``core_clk``                              input      inside   M5     194.844    30.300
``core_rst_n``                            input      north    M5     193.452    155.478
``p0_d0_rx_clk``                          input      south    M5     65.436     0.042
``p0_d0_rx_data[0]``                      input      south    M5     63.756     0.042
``p0_d0_rx_data[1]``                      input      south    M5     63.180     0.042
``p0_d0_rx_data[2]``                      input      south    M5     62.604     0.042
``p0_d0_rx_data[3]``                      input      south    M5     62.076     0.042
``p0_d0_rx_data[4]``                      input      south    M5     61.020     0.042
``p0_d0_rx_data[5]``                      input      south    M5     60.444     0.042
``p0_d0_rx_data[6]``                      input      south    M5     59.916     0.042
``p0_d0_rx_data[7]``                      input      south    M5     59.340     0.042
``p0_d0_rx_data[8]``                      input      south    M5     58.764     0.042
``p0_d0_rx_data[9]``                      input      south    M5     58.188     0.042
``p0_d0_rx_data[10]``                     input      south    M5     57.660     0.042
``p0_d0_rx_data[11]``                     input      south    M5     57.084     0.042
``p0_d0_rx_data[12]``                     input      south    M5     55.980     0.042
``p0_d0_rx_data[13]``                     input      south    M5     55.404     0.042
``p0_d0_rx_data[14]``                     input      south    M5     54.876     0.042
``p0_d0_rx_data[15]``                     input      south    M5     54.300     0.042
``p0_d0_rx_data[16]``                     input      south    M5     53.724     0.042
``p0_d0_rx_data[17]``                     input      south    M5     53.196     0.042
``p0_d0_rx_data[18]``                     input      south    M5     52.620     0.042
``p0_d0_rx_data[19]``                     input      south    M5     52.044     0.042
``p0_d0_rx_rst_n``                        input      south    M5     64.860     0.042
``p0_d0_rx_valid``                        input      south    M5     64.332     0.042
``p0_d0_tx_data[0]``                      output     south    M5     50.460     0.042
``p0_d0_tx_data[1]``                      output     south    M5     49.884     0.042
``p0_d0_tx_data[2]``                      output     south    M5     49.308     0.042
``p0_d0_tx_data[3]``                      output     south    M5     48.780     0.042
``p0_d0_tx_data[4]``                      output     south    M5     48.204     0.042
``p0_d0_tx_data[5]``                      output     south    M5     47.628     0.042
``p0_d0_tx_data[6]``                      output     south    M5     47.052     0.042
``p0_d0_tx_data[7]``                      output     south    M5     46.524     0.042
``p0_d0_tx_data[8]``                      output     south    M5     45.948     0.042
``p0_d0_tx_data[9]``                      output     south    M5     44.844     0.042
``p0_d0_tx_data[10]``                     output     south    M5     44.268     0.042
``p0_d0_tx_data[11]``                     output     south    M5     43.740     0.042
``p0_d0_tx_data[12]``                     output     south    M5     43.164     0.042
``p0_d0_tx_data[13]``                     output     south    M5     42.588     0.042
``p0_d0_tx_data[14]``                     output     south    M5     42.060     0.042
``p0_d0_tx_data[15]``                     output     south    M5     41.484     0.042
``p0_d0_tx_data[16]``                     output     south    M5     40.908     0.042
``p0_d0_tx_data[17]``                     output     south    M5     40.332     0.042
``p0_d0_tx_data[18]``                     output     south    M5     39.324     0.042
``p0_d0_tx_data[19]``                     output     south    M5     38.748     0.042
``p0_d0_tx_valid``                        output     south    M5     51.468     0.042
``p0_d1_rx_clk``                          input      south    M5     8.028      0.042
``p0_d1_rx_data[0]``                      input      south    M5     21.468     0.042
``p0_d1_rx_data[1]``                      input      south    M5     20.940     0.042
``p0_d1_rx_data[2]``                      input      south    M5     20.364     0.042
``p0_d1_rx_data[3]``                      input      south    M5     19.788     0.042
``p0_d1_rx_data[4]``                      input      south    M5     19.212     0.042
``p0_d1_rx_data[5]``                      input      south    M5     18.156     0.042
``p0_d1_rx_data[6]``                      input      south    M5     17.628     0.042
``p0_d1_rx_data[7]``                      input      south    M5     17.052     0.042
``p0_d1_rx_data[8]``                      input      south    M5     16.476     0.042
``p0_d1_rx_data[9]``                      input      south    M5     15.900     0.042
``p0_d1_rx_data[10]``                     input      south    M5     15.324     0.042
``p0_d1_rx_data[11]``                     input      south    M5     14.796     0.042
``p0_d1_rx_data[12]``                     input      south    M5     14.220     0.042
``p0_d1_rx_data[13]``                     input      south    M5     13.644     0.042
``p0_d1_rx_data[14]``                     input      south    M5     12.540     0.042
``p0_d1_rx_data[15]``                     input      south    M5     12.012     0.042
``p0_d1_rx_data[16]``                     input      south    M5     11.436     0.042
``p0_d1_rx_data[17]``                     input      south    M5     10.860     0.042
``p0_d1_rx_data[18]``                     input      south    M5     10.284     0.042
``p0_d1_rx_data[19]``                     input      south    M5     9.708      0.042
``p0_d1_rx_rst_n``                        input      south    M5     8.604      0.042
``p0_d1_rx_valid``                        input      south    M5     9.180      0.042
``p0_d1_tx_data[0]``                      output     south    M5     34.380     0.042
``p0_d1_tx_data[1]``                      output     south    M5     33.804     0.042
``p0_d1_tx_data[2]``                      output     south    M5     33.228     0.042
``p0_d1_tx_data[3]``                      output     south    M5     32.700     0.042
``p0_d1_tx_data[4]``                      output     south    M5     32.124     0.042
``p0_d1_tx_data[5]``                      output     south    M5     31.548     0.042
``p0_d1_tx_data[6]``                      output     south    M5     30.972     0.042
``p0_d1_tx_data[7]``                      output     south    M5     30.396     0.042
``p0_d1_tx_data[8]``                      output     south    M5     29.868     0.042
``p0_d1_tx_data[9]``                      output     south    M5     28.812     0.042
``p0_d1_tx_data[10]``                     output     south    M5     28.236     0.042
``p0_d1_tx_data[11]``                     output     south    M5     27.660     0.042
``p0_d1_tx_data[12]``                     output     south    M5     27.132     0.042
``p0_d1_tx_data[13]``                     output     south    M5     26.556     0.042
``p0_d1_tx_data[14]``                     output     south    M5     25.980     0.042
``p0_d1_tx_data[15]``                     output     south    M5     25.404     0.042
``p0_d1_tx_data[16]``                     output     south    M5     24.828     0.042
``p0_d1_tx_data[17]``                     output     south    M5     24.300     0.042
``p0_d1_tx_data[18]``                     output     south    M5     23.196     0.042
``p0_d1_tx_data[19]``                     output     south    M5     22.620     0.042
``p0_d1_tx_valid``                        output     south    M5     22.044     0.042
``p0_h0_rx_clk``                          input      north    M5     65.436     155.478
``p0_h0_rx_data[0]``                      input      north    M5     63.756     155.478
``p0_h0_rx_data[1]``                      input      north    M5     63.180     155.478
``p0_h0_rx_data[2]``                      input      north    M5     62.604     155.478
``p0_h0_rx_data[3]``                      input      north    M5     62.076     155.478
``p0_h0_rx_data[4]``                      input      north    M5     61.020     155.478
``p0_h0_rx_data[5]``                      input      north    M5     60.444     155.478
``p0_h0_rx_data[6]``                      input      north    M5     59.916     155.478
``p0_h0_rx_data[7]``                      input      north    M5     59.340     155.478
``p0_h0_rx_data[8]``                      input      north    M5     58.764     155.478
``p0_h0_rx_data[9]``                      input      north    M5     58.188     155.478
``p0_h0_rx_data[10]``                     input      north    M5     57.660     155.478
``p0_h0_rx_data[11]``                     input      north    M5     57.084     155.478
``p0_h0_rx_data[12]``                     input      north    M5     55.980     155.478
``p0_h0_rx_data[13]``                     input      north    M5     55.404     155.478
``p0_h0_rx_data[14]``                     input      north    M5     54.876     155.478
``p0_h0_rx_data[15]``                     input      north    M5     54.300     155.478
``p0_h0_rx_data[16]``                     input      north    M5     53.724     155.478
``p0_h0_rx_data[17]``                     input      north    M5     53.196     155.478
``p0_h0_rx_data[18]``                     input      north    M5     52.620     155.478
``p0_h0_rx_data[19]``                     input      north    M5     52.044     155.478
``p0_h0_rx_rst_n``                        input      north    M5     64.860     155.478
``p0_h0_rx_valid``                        input      north    M5     64.332     155.478
``p0_h0_tx_data[0]``                      output     north    M5     50.460     155.478
``p0_h0_tx_data[1]``                      output     north    M5     49.884     155.478
``p0_h0_tx_data[2]``                      output     north    M5     49.308     155.478
``p0_h0_tx_data[3]``                      output     north    M5     48.780     155.478
``p0_h0_tx_data[4]``                      output     north    M5     48.204     155.478
``p0_h0_tx_data[5]``                      output     north    M5     47.628     155.478
``p0_h0_tx_data[6]``                      output     north    M5     47.052     155.478
``p0_h0_tx_data[7]``                      output     north    M5     46.524     155.478
``p0_h0_tx_data[8]``                      output     north    M5     45.948     155.478
``p0_h0_tx_data[9]``                      output     north    M5     44.844     155.478
``p0_h0_tx_data[10]``                     output     north    M5     44.268     155.478
``p0_h0_tx_data[11]``                     output     north    M5     43.740     155.478
``p0_h0_tx_data[12]``                     output     north    M5     43.164     155.478
``p0_h0_tx_data[13]``                     output     north    M5     42.588     155.478
``p0_h0_tx_data[14]``                     output     north    M5     42.060     155.478
``p0_h0_tx_data[15]``                     output     north    M5     41.484     155.478
``p0_h0_tx_data[16]``                     output     north    M5     40.908     155.478
``p0_h0_tx_data[17]``                     output     north    M5     40.332     155.478
``p0_h0_tx_data[18]``                     output     north    M5     39.324     155.478
``p0_h0_tx_data[19]``                     output     north    M5     38.748     155.478
``p0_h0_tx_valid``                        output     north    M5     51.468     155.478
``p0_h1_rx_clk``                          input      north    M5     8.028      155.478
``p0_h1_rx_data[0]``                      input      north    M5     21.468     155.478
``p0_h1_rx_data[1]``                      input      north    M5     20.940     155.478
``p0_h1_rx_data[2]``                      input      north    M5     20.364     155.478
``p0_h1_rx_data[3]``                      input      north    M5     19.788     155.478
``p0_h1_rx_data[4]``                      input      north    M5     19.212     155.478
``p0_h1_rx_data[5]``                      input      north    M5     18.156     155.478
``p0_h1_rx_data[6]``                      input      north    M5     17.628     155.478
``p0_h1_rx_data[7]``                      input      north    M5     17.052     155.478
``p0_h1_rx_data[8]``                      input      north    M5     16.476     155.478
``p0_h1_rx_data[9]``                      input      north    M5     15.900     155.478
``p0_h1_rx_data[10]``                     input      north    M5     15.324     155.478
``p0_h1_rx_data[11]``                     input      north    M5     14.796     155.478
``p0_h1_rx_data[12]``                     input      north    M5     14.220     155.478
``p0_h1_rx_data[13]``                     input      north    M5     13.644     155.478
``p0_h1_rx_data[14]``                     input      north    M5     12.540     155.478
``p0_h1_rx_data[15]``                     input      north    M5     12.012     155.478
``p0_h1_rx_data[16]``                     input      north    M5     11.436     155.478
``p0_h1_rx_data[17]``                     input      north    M5     10.860     155.478
``p0_h1_rx_data[18]``                     input      north    M5     10.284     155.478
``p0_h1_rx_data[19]``                     input      north    M5     9.708      155.478
``p0_h1_rx_rst_n``                        input      north    M5     8.604      155.478
``p0_h1_rx_valid``                        input      north    M5     9.180      155.478
``p0_h1_tx_data[0]``                      output     north    M5     34.380     155.478
``p0_h1_tx_data[1]``                      output     north    M5     33.804     155.478
``p0_h1_tx_data[2]``                      output     north    M5     33.228     155.478
``p0_h1_tx_data[3]``                      output     north    M5     32.700     155.478
``p0_h1_tx_data[4]``                      output     north    M5     32.124     155.478
``p0_h1_tx_data[5]``                      output     north    M5     31.548     155.478
``p0_h1_tx_data[6]``                      output     north    M5     30.972     155.478
``p0_h1_tx_data[7]``                      output     north    M5     30.396     155.478
``p0_h1_tx_data[8]``                      output     north    M5     29.868     155.478
``p0_h1_tx_data[9]``                      output     north    M5     28.812     155.478
``p0_h1_tx_data[10]``                     output     north    M5     28.236     155.478
``p0_h1_tx_data[11]``                     output     north    M5     27.660     155.478
``p0_h1_tx_data[12]``                     output     north    M5     27.132     155.478
``p0_h1_tx_data[13]``                     output     north    M5     26.556     155.478
``p0_h1_tx_data[14]``                     output     north    M5     25.980     155.478
``p0_h1_tx_data[15]``                     output     north    M5     25.404     155.478
``p0_h1_tx_data[16]``                     output     north    M5     24.828     155.478
``p0_h1_tx_data[17]``                     output     north    M5     24.300     155.478
``p0_h1_tx_data[18]``                     output     north    M5     23.196     155.478
``p0_h1_tx_data[19]``                     output     north    M5     22.620     155.478
``p0_h1_tx_valid``                        output     north    M5     22.044     155.478
``p0_sbd_rx``                             input      north    M5     159.276    155.478
``p0_sbd_tx``                             output     north    M5     161.148    155.478
``p0_sbh_rx``                             input      north    M5     163.500    155.478
``p0_sbh_tx``                             output     north    M5     165.372    155.478
``p1_d0_rx_clk``                          input      south    M5     149.244    0.042
``p1_d0_rx_data[0]``                      input      south    M5     147.564    0.042
``p1_d0_rx_data[1]``                      input      south    M5     146.988    0.042
``p1_d0_rx_data[2]``                      input      south    M5     146.412    0.042
``p1_d0_rx_data[3]``                      input      south    M5     145.884    0.042
``p1_d0_rx_data[4]``                      input      south    M5     144.828    0.042
``p1_d0_rx_data[5]``                      input      south    M5     144.252    0.042
``p1_d0_rx_data[6]``                      input      south    M5     143.724    0.042
``p1_d0_rx_data[7]``                      input      south    M5     143.148    0.042
``p1_d0_rx_data[8]``                      input      south    M5     142.572    0.042
``p1_d0_rx_data[9]``                      input      south    M5     141.996    0.042
``p1_d0_rx_data[10]``                     input      south    M5     141.468    0.042
``p1_d0_rx_data[11]``                     input      south    M5     140.892    0.042
``p1_d0_rx_data[12]``                     input      south    M5     139.788    0.042
``p1_d0_rx_data[13]``                     input      south    M5     139.212    0.042
``p1_d0_rx_data[14]``                     input      south    M5     138.684    0.042
``p1_d0_rx_data[15]``                     input      south    M5     138.108    0.042
``p1_d0_rx_data[16]``                     input      south    M5     137.532    0.042
``p1_d0_rx_data[17]``                     input      south    M5     137.004    0.042
``p1_d0_rx_data[18]``                     input      south    M5     136.428    0.042
``p1_d0_rx_data[19]``                     input      south    M5     135.852    0.042
``p1_d0_rx_rst_n``                        input      south    M5     148.668    0.042
``p1_d0_rx_valid``                        input      south    M5     148.140    0.042
``p1_d0_tx_data[0]``                      output     south    M5     134.268    0.042
``p1_d0_tx_data[1]``                      output     south    M5     133.692    0.042
``p1_d0_tx_data[2]``                      output     south    M5     133.116    0.042
``p1_d0_tx_data[3]``                      output     south    M5     132.588    0.042
``p1_d0_tx_data[4]``                      output     south    M5     132.012    0.042
``p1_d0_tx_data[5]``                      output     south    M5     131.436    0.042
``p1_d0_tx_data[6]``                      output     south    M5     130.860    0.042
``p1_d0_tx_data[7]``                      output     south    M5     130.332    0.042
``p1_d0_tx_data[8]``                      output     south    M5     129.756    0.042
``p1_d0_tx_data[9]``                      output     south    M5     128.652    0.042
``p1_d0_tx_data[10]``                     output     south    M5     128.076    0.042
``p1_d0_tx_data[11]``                     output     south    M5     127.548    0.042
``p1_d0_tx_data[12]``                     output     south    M5     126.972    0.042
``p1_d0_tx_data[13]``                     output     south    M5     126.396    0.042
``p1_d0_tx_data[14]``                     output     south    M5     125.868    0.042
``p1_d0_tx_data[15]``                     output     south    M5     125.292    0.042
``p1_d0_tx_data[16]``                     output     south    M5     124.716    0.042
``p1_d0_tx_data[17]``                     output     south    M5     124.140    0.042
``p1_d0_tx_data[18]``                     output     south    M5     123.132    0.042
``p1_d0_tx_data[19]``                     output     south    M5     122.556    0.042
``p1_d0_tx_valid``                        output     south    M5     135.276    0.042
``p1_d1_rx_clk``                          input      south    M5     91.836     0.042
``p1_d1_rx_data[0]``                      input      south    M5     105.276    0.042
``p1_d1_rx_data[1]``                      input      south    M5     104.748    0.042
``p1_d1_rx_data[2]``                      input      south    M5     104.172    0.042
``p1_d1_rx_data[3]``                      input      south    M5     103.596    0.042
``p1_d1_rx_data[4]``                      input      south    M5     103.020    0.042
``p1_d1_rx_data[5]``                      input      south    M5     101.964    0.042
``p1_d1_rx_data[6]``                      input      south    M5     101.436    0.042
``p1_d1_rx_data[7]``                      input      south    M5     100.860    0.042
``p1_d1_rx_data[8]``                      input      south    M5     100.284    0.042
``p1_d1_rx_data[9]``                      input      south    M5     99.708     0.042
``p1_d1_rx_data[10]``                     input      south    M5     99.132     0.042
``p1_d1_rx_data[11]``                     input      south    M5     98.604     0.042
``p1_d1_rx_data[12]``                     input      south    M5     98.028     0.042
``p1_d1_rx_data[13]``                     input      south    M5     97.452     0.042
``p1_d1_rx_data[14]``                     input      south    M5     96.348     0.042
``p1_d1_rx_data[15]``                     input      south    M5     95.820     0.042
``p1_d1_rx_data[16]``                     input      south    M5     95.244     0.042
``p1_d1_rx_data[17]``                     input      south    M5     94.668     0.042
``p1_d1_rx_data[18]``                     input      south    M5     94.092     0.042
``p1_d1_rx_data[19]``                     input      south    M5     93.516     0.042
``p1_d1_rx_rst_n``                        input      south    M5     92.412     0.042
``p1_d1_rx_valid``                        input      south    M5     92.988     0.042
``p1_d1_tx_data[0]``                      output     south    M5     118.188    0.042
``p1_d1_tx_data[1]``                      output     south    M5     117.612    0.042
``p1_d1_tx_data[2]``                      output     south    M5     117.036    0.042
``p1_d1_tx_data[3]``                      output     south    M5     116.508    0.042
``p1_d1_tx_data[4]``                      output     south    M5     115.932    0.042
``p1_d1_tx_data[5]``                      output     south    M5     115.356    0.042
``p1_d1_tx_data[6]``                      output     south    M5     114.780    0.042
``p1_d1_tx_data[7]``                      output     south    M5     114.204    0.042
``p1_d1_tx_data[8]``                      output     south    M5     113.676    0.042
``p1_d1_tx_data[9]``                      output     south    M5     112.620    0.042
``p1_d1_tx_data[10]``                     output     south    M5     112.044    0.042
``p1_d1_tx_data[11]``                     output     south    M5     111.468    0.042
``p1_d1_tx_data[12]``                     output     south    M5     110.940    0.042
``p1_d1_tx_data[13]``                     output     south    M5     110.364    0.042
``p1_d1_tx_data[14]``                     output     south    M5     109.788    0.042
``p1_d1_tx_data[15]``                     output     south    M5     109.212    0.042
``p1_d1_tx_data[16]``                     output     south    M5     108.636    0.042
``p1_d1_tx_data[17]``                     output     south    M5     108.108    0.042
``p1_d1_tx_data[18]``                     output     south    M5     107.004    0.042
``p1_d1_tx_data[19]``                     output     south    M5     106.428    0.042
``p1_d1_tx_valid``                        output     south    M5     105.852    0.042
``p1_h0_rx_clk``                          input      north    M5     149.244    155.478
``p1_h0_rx_data[0]``                      input      north    M5     147.564    155.478
``p1_h0_rx_data[1]``                      input      north    M5     146.988    155.478
``p1_h0_rx_data[2]``                      input      north    M5     146.412    155.478
``p1_h0_rx_data[3]``                      input      north    M5     145.884    155.478
``p1_h0_rx_data[4]``                      input      north    M5     144.828    155.478
``p1_h0_rx_data[5]``                      input      north    M5     144.252    155.478
``p1_h0_rx_data[6]``                      input      north    M5     143.724    155.478
``p1_h0_rx_data[7]``                      input      north    M5     143.148    155.478
``p1_h0_rx_data[8]``                      input      north    M5     142.572    155.478
``p1_h0_rx_data[9]``                      input      north    M5     141.996    155.478
``p1_h0_rx_data[10]``                     input      north    M5     141.468    155.478
``p1_h0_rx_data[11]``                     input      north    M5     140.892    155.478
``p1_h0_rx_data[12]``                     input      north    M5     139.788    155.478
``p1_h0_rx_data[13]``                     input      north    M5     139.212    155.478
``p1_h0_rx_data[14]``                     input      north    M5     138.684    155.478
``p1_h0_rx_data[15]``                     input      north    M5     138.108    155.478
``p1_h0_rx_data[16]``                     input      north    M5     137.532    155.478
``p1_h0_rx_data[17]``                     input      north    M5     137.004    155.478
``p1_h0_rx_data[18]``                     input      north    M5     136.428    155.478
``p1_h0_rx_data[19]``                     input      north    M5     135.852    155.478
``p1_h0_rx_rst_n``                        input      north    M5     148.668    155.478
``p1_h0_rx_valid``                        input      north    M5     148.140    155.478
``p1_h0_tx_data[0]``                      output     north    M5     134.268    155.478
``p1_h0_tx_data[1]``                      output     north    M5     133.692    155.478
``p1_h0_tx_data[2]``                      output     north    M5     133.116    155.478
``p1_h0_tx_data[3]``                      output     north    M5     132.588    155.478
``p1_h0_tx_data[4]``                      output     north    M5     132.012    155.478
``p1_h0_tx_data[5]``                      output     north    M5     131.436    155.478
``p1_h0_tx_data[6]``                      output     north    M5     130.860    155.478
``p1_h0_tx_data[7]``                      output     north    M5     130.332    155.478
``p1_h0_tx_data[8]``                      output     north    M5     129.756    155.478
``p1_h0_tx_data[9]``                      output     north    M5     128.652    155.478
``p1_h0_tx_data[10]``                     output     north    M5     128.076    155.478
``p1_h0_tx_data[11]``                     output     north    M5     127.548    155.478
``p1_h0_tx_data[12]``                     output     north    M5     126.972    155.478
``p1_h0_tx_data[13]``                     output     north    M5     126.396    155.478
``p1_h0_tx_data[14]``                     output     north    M5     125.868    155.478
``p1_h0_tx_data[15]``                     output     north    M5     125.292    155.478
``p1_h0_tx_data[16]``                     output     north    M5     124.716    155.478
``p1_h0_tx_data[17]``                     output     north    M5     124.140    155.478
``p1_h0_tx_data[18]``                     output     north    M5     123.132    155.478
``p1_h0_tx_data[19]``                     output     north    M5     122.556    155.478
``p1_h0_tx_valid``                        output     north    M5     135.276    155.478
``p1_h1_rx_clk``                          input      north    M5     91.836     155.478
``p1_h1_rx_data[0]``                      input      north    M5     105.276    155.478
``p1_h1_rx_data[1]``                      input      north    M5     104.748    155.478
``p1_h1_rx_data[2]``                      input      north    M5     104.172    155.478
``p1_h1_rx_data[3]``                      input      north    M5     103.596    155.478
``p1_h1_rx_data[4]``                      input      north    M5     103.020    155.478
``p1_h1_rx_data[5]``                      input      north    M5     101.964    155.478
``p1_h1_rx_data[6]``                      input      north    M5     101.436    155.478
``p1_h1_rx_data[7]``                      input      north    M5     100.860    155.478
``p1_h1_rx_data[8]``                      input      north    M5     100.284    155.478
``p1_h1_rx_data[9]``                      input      north    M5     99.708     155.478
``p1_h1_rx_data[10]``                     input      north    M5     99.132     155.478
``p1_h1_rx_data[11]``                     input      north    M5     98.604     155.478
``p1_h1_rx_data[12]``                     input      north    M5     98.028     155.478
``p1_h1_rx_data[13]``                     input      north    M5     97.452     155.478
``p1_h1_rx_data[14]``                     input      north    M5     96.348     155.478
``p1_h1_rx_data[15]``                     input      north    M5     95.820     155.478
``p1_h1_rx_data[16]``                     input      north    M5     95.244     155.478
``p1_h1_rx_data[17]``                     input      north    M5     94.668     155.478
``p1_h1_rx_data[18]``                     input      north    M5     94.092     155.478
``p1_h1_rx_data[19]``                     input      north    M5     93.516     155.478
``p1_h1_rx_rst_n``                        input      north    M5     92.412     155.478
``p1_h1_rx_valid``                        input      north    M5     92.988     155.478
``p1_h1_tx_data[0]``                      output     north    M5     118.188    155.478
``p1_h1_tx_data[1]``                      output     north    M5     117.612    155.478
``p1_h1_tx_data[2]``                      output     north    M5     117.036    155.478
``p1_h1_tx_data[3]``                      output     north    M5     116.508    155.478
``p1_h1_tx_data[4]``                      output     north    M5     115.932    155.478
``p1_h1_tx_data[5]``                      output     north    M5     115.356    155.478
``p1_h1_tx_data[6]``                      output     north    M5     114.780    155.478
``p1_h1_tx_data[7]``                      output     north    M5     114.204    155.478
``p1_h1_tx_data[8]``                      output     north    M5     113.676    155.478
``p1_h1_tx_data[9]``                      output     north    M5     112.620    155.478
``p1_h1_tx_data[10]``                     output     north    M5     112.044    155.478
``p1_h1_tx_data[11]``                     output     north    M5     111.468    155.478
``p1_h1_tx_data[12]``                     output     north    M5     110.940    155.478
``p1_h1_tx_data[13]``                     output     north    M5     110.364    155.478
``p1_h1_tx_data[14]``                     output     north    M5     109.788    155.478
``p1_h1_tx_data[15]``                     output     north    M5     109.212    155.478
``p1_h1_tx_data[16]``                     output     north    M5     108.636    155.478
``p1_h1_tx_data[17]``                     output     north    M5     108.108    155.478
``p1_h1_tx_data[18]``                     output     north    M5     107.004    155.478
``p1_h1_tx_data[19]``                     output     north    M5     106.428    155.478
``p1_h1_tx_valid``                        output     north    M5     105.852    155.478
``p1_sbd_rx``                             input      north    M5     167.292    155.478
``p1_sbd_tx``                             output     north    M5     169.692    155.478
``p1_sbh_rx``                             input      north    M5     171.564    155.478
``p1_sbh_tx``                             output     north    M5     173.436    155.478
``p2_d0_rx_clk``                          input      south    M5     240.444    0.042
``p2_d0_rx_data[0]``                      input      south    M5     242.124    0.042
``p2_d0_rx_data[1]``                      input      south    M5     242.700    0.042
``p2_d0_rx_data[2]``                      input      south    M5     243.276    0.042
``p2_d0_rx_data[3]``                      input      south    M5     243.804    0.042
``p2_d0_rx_data[4]``                      input      south    M5     244.860    0.042
``p2_d0_rx_data[5]``                      input      south    M5     245.436    0.042
``p2_d0_rx_data[6]``                      input      south    M5     245.964    0.042
``p2_d0_rx_data[7]``                      input      south    M5     246.540    0.042
``p2_d0_rx_data[8]``                      input      south    M5     247.116    0.042
``p2_d0_rx_data[9]``                      input      south    M5     247.692    0.042
``p2_d0_rx_data[10]``                     input      south    M5     248.220    0.042
``p2_d0_rx_data[11]``                     input      south    M5     248.796    0.042
``p2_d0_rx_data[12]``                     input      south    M5     249.900    0.042
``p2_d0_rx_data[13]``                     input      south    M5     250.476    0.042
``p2_d0_rx_data[14]``                     input      south    M5     251.004    0.042
``p2_d0_rx_data[15]``                     input      south    M5     251.580    0.042
``p2_d0_rx_data[16]``                     input      south    M5     252.156    0.042
``p2_d0_rx_data[17]``                     input      south    M5     252.684    0.042
``p2_d0_rx_data[18]``                     input      south    M5     253.260    0.042
``p2_d0_rx_data[19]``                     input      south    M5     253.836    0.042
``p2_d0_rx_rst_n``                        input      south    M5     241.020    0.042
``p2_d0_rx_valid``                        input      south    M5     241.548    0.042
``p2_d0_tx_data[0]``                      output     south    M5     255.420    0.042
``p2_d0_tx_data[1]``                      output     south    M5     255.996    0.042
``p2_d0_tx_data[2]``                      output     south    M5     256.572    0.042
``p2_d0_tx_data[3]``                      output     south    M5     257.100    0.042
``p2_d0_tx_data[4]``                      output     south    M5     257.676    0.042
``p2_d0_tx_data[5]``                      output     south    M5     258.252    0.042
``p2_d0_tx_data[6]``                      output     south    M5     258.828    0.042
``p2_d0_tx_data[7]``                      output     south    M5     259.356    0.042
``p2_d0_tx_data[8]``                      output     south    M5     259.932    0.042
``p2_d0_tx_data[9]``                      output     south    M5     261.036    0.042
``p2_d0_tx_data[10]``                     output     south    M5     261.612    0.042
``p2_d0_tx_data[11]``                     output     south    M5     262.140    0.042
``p2_d0_tx_data[12]``                     output     south    M5     262.716    0.042
``p2_d0_tx_data[13]``                     output     south    M5     263.292    0.042
``p2_d0_tx_data[14]``                     output     south    M5     263.820    0.042
``p2_d0_tx_data[15]``                     output     south    M5     264.396    0.042
``p2_d0_tx_data[16]``                     output     south    M5     264.972    0.042
``p2_d0_tx_data[17]``                     output     south    M5     265.548    0.042
``p2_d0_tx_data[18]``                     output     south    M5     266.556    0.042
``p2_d0_tx_data[19]``                     output     south    M5     267.132    0.042
``p2_d0_tx_valid``                        output     south    M5     254.412    0.042
``p2_d1_rx_clk``                          input      south    M5     297.852    0.042
``p2_d1_rx_data[0]``                      input      south    M5     284.412    0.042
``p2_d1_rx_data[1]``                      input      south    M5     284.940    0.042
``p2_d1_rx_data[2]``                      input      south    M5     285.516    0.042
``p2_d1_rx_data[3]``                      input      south    M5     286.092    0.042
``p2_d1_rx_data[4]``                      input      south    M5     286.668    0.042
``p2_d1_rx_data[5]``                      input      south    M5     287.724    0.042
``p2_d1_rx_data[6]``                      input      south    M5     288.252    0.042
``p2_d1_rx_data[7]``                      input      south    M5     288.828    0.042
``p2_d1_rx_data[8]``                      input      south    M5     289.404    0.042
``p2_d1_rx_data[9]``                      input      south    M5     289.980    0.042
``p2_d1_rx_data[10]``                     input      south    M5     290.556    0.042
``p2_d1_rx_data[11]``                     input      south    M5     291.084    0.042
``p2_d1_rx_data[12]``                     input      south    M5     291.660    0.042
``p2_d1_rx_data[13]``                     input      south    M5     292.236    0.042
``p2_d1_rx_data[14]``                     input      south    M5     293.340    0.042
``p2_d1_rx_data[15]``                     input      south    M5     293.868    0.042
``p2_d1_rx_data[16]``                     input      south    M5     294.444    0.042
``p2_d1_rx_data[17]``                     input      south    M5     295.020    0.042
``p2_d1_rx_data[18]``                     input      south    M5     295.596    0.042
``p2_d1_rx_data[19]``                     input      south    M5     296.172    0.042
``p2_d1_rx_rst_n``                        input      south    M5     297.276    0.042
``p2_d1_rx_valid``                        input      south    M5     296.700    0.042
``p2_d1_tx_data[0]``                      output     south    M5     271.500    0.042
``p2_d1_tx_data[1]``                      output     south    M5     272.076    0.042
``p2_d1_tx_data[2]``                      output     south    M5     272.652    0.042
``p2_d1_tx_data[3]``                      output     south    M5     273.180    0.042
``p2_d1_tx_data[4]``                      output     south    M5     273.756    0.042
``p2_d1_tx_data[5]``                      output     south    M5     274.332    0.042
``p2_d1_tx_data[6]``                      output     south    M5     274.908    0.042
``p2_d1_tx_data[7]``                      output     south    M5     275.484    0.042
``p2_d1_tx_data[8]``                      output     south    M5     276.012    0.042
``p2_d1_tx_data[9]``                      output     south    M5     277.068    0.042
``p2_d1_tx_data[10]``                     output     south    M5     277.644    0.042
``p2_d1_tx_data[11]``                     output     south    M5     278.220    0.042
``p2_d1_tx_data[12]``                     output     south    M5     278.748    0.042
``p2_d1_tx_data[13]``                     output     south    M5     279.324    0.042
``p2_d1_tx_data[14]``                     output     south    M5     279.900    0.042
``p2_d1_tx_data[15]``                     output     south    M5     280.476    0.042
``p2_d1_tx_data[16]``                     output     south    M5     281.052    0.042
``p2_d1_tx_data[17]``                     output     south    M5     281.580    0.042
``p2_d1_tx_data[18]``                     output     south    M5     282.684    0.042
``p2_d1_tx_data[19]``                     output     south    M5     283.260    0.042
``p2_d1_tx_valid``                        output     south    M5     283.836    0.042
``p2_h0_rx_clk``                          input      north    M5     240.444    155.478
``p2_h0_rx_data[0]``                      input      north    M5     242.124    155.478
``p2_h0_rx_data[1]``                      input      north    M5     242.700    155.478
``p2_h0_rx_data[2]``                      input      north    M5     243.276    155.478
``p2_h0_rx_data[3]``                      input      north    M5     243.804    155.478
``p2_h0_rx_data[4]``                      input      north    M5     244.860    155.478
``p2_h0_rx_data[5]``                      input      north    M5     245.436    155.478
``p2_h0_rx_data[6]``                      input      north    M5     245.964    155.478
``p2_h0_rx_data[7]``                      input      north    M5     246.540    155.478
``p2_h0_rx_data[8]``                      input      north    M5     247.116    155.478
``p2_h0_rx_data[9]``                      input      north    M5     247.692    155.478
``p2_h0_rx_data[10]``                     input      north    M5     248.220    155.478
``p2_h0_rx_data[11]``                     input      north    M5     248.796    155.478
``p2_h0_rx_data[12]``                     input      north    M5     249.900    155.478
``p2_h0_rx_data[13]``                     input      north    M5     250.476    155.478
``p2_h0_rx_data[14]``                     input      north    M5     251.004    155.478
``p2_h0_rx_data[15]``                     input      north    M5     251.580    155.478
``p2_h0_rx_data[16]``                     input      north    M5     252.156    155.478
``p2_h0_rx_data[17]``                     input      north    M5     252.684    155.478
``p2_h0_rx_data[18]``                     input      north    M5     253.260    155.478
``p2_h0_rx_data[19]``                     input      north    M5     253.836    155.478
``p2_h0_rx_rst_n``                        input      north    M5     241.020    155.478
``p2_h0_rx_valid``                        input      north    M5     241.548    155.478
``p2_h0_tx_data[0]``                      output     north    M5     255.420    155.478
``p2_h0_tx_data[1]``                      output     north    M5     255.996    155.478
``p2_h0_tx_data[2]``                      output     north    M5     256.572    155.478
``p2_h0_tx_data[3]``                      output     north    M5     257.100    155.478
``p2_h0_tx_data[4]``                      output     north    M5     257.676    155.478
``p2_h0_tx_data[5]``                      output     north    M5     258.252    155.478
``p2_h0_tx_data[6]``                      output     north    M5     258.828    155.478
``p2_h0_tx_data[7]``                      output     north    M5     259.356    155.478
``p2_h0_tx_data[8]``                      output     north    M5     259.932    155.478
``p2_h0_tx_data[9]``                      output     north    M5     261.036    155.478
``p2_h0_tx_data[10]``                     output     north    M5     261.612    155.478
``p2_h0_tx_data[11]``                     output     north    M5     262.140    155.478
``p2_h0_tx_data[12]``                     output     north    M5     262.716    155.478
``p2_h0_tx_data[13]``                     output     north    M5     263.292    155.478
``p2_h0_tx_data[14]``                     output     north    M5     263.820    155.478
``p2_h0_tx_data[15]``                     output     north    M5     264.396    155.478
``p2_h0_tx_data[16]``                     output     north    M5     264.972    155.478
``p2_h0_tx_data[17]``                     output     north    M5     265.548    155.478
``p2_h0_tx_data[18]``                     output     north    M5     266.556    155.478
``p2_h0_tx_data[19]``                     output     north    M5     267.132    155.478
``p2_h0_tx_valid``                        output     north    M5     254.412    155.478
``p2_h1_rx_clk``                          input      north    M5     297.852    155.478
``p2_h1_rx_data[0]``                      input      north    M5     284.412    155.478
``p2_h1_rx_data[1]``                      input      north    M5     284.940    155.478
``p2_h1_rx_data[2]``                      input      north    M5     285.516    155.478
``p2_h1_rx_data[3]``                      input      north    M5     286.092    155.478
``p2_h1_rx_data[4]``                      input      north    M5     286.668    155.478
``p2_h1_rx_data[5]``                      input      north    M5     287.724    155.478
``p2_h1_rx_data[6]``                      input      north    M5     288.252    155.478
``p2_h1_rx_data[7]``                      input      north    M5     288.828    155.478
``p2_h1_rx_data[8]``                      input      north    M5     289.404    155.478
``p2_h1_rx_data[9]``                      input      north    M5     289.980    155.478
``p2_h1_rx_data[10]``                     input      north    M5     290.556    155.478
``p2_h1_rx_data[11]``                     input      north    M5     291.084    155.478
``p2_h1_rx_data[12]``                     input      north    M5     291.660    155.478
``p2_h1_rx_data[13]``                     input      north    M5     292.236    155.478
``p2_h1_rx_data[14]``                     input      north    M5     293.340    155.478
``p2_h1_rx_data[15]``                     input      north    M5     293.868    155.478
``p2_h1_rx_data[16]``                     input      north    M5     294.444    155.478
``p2_h1_rx_data[17]``                     input      north    M5     295.020    155.478
``p2_h1_rx_data[18]``                     input      north    M5     295.596    155.478
``p2_h1_rx_data[19]``                     input      north    M5     296.172    155.478
``p2_h1_rx_rst_n``                        input      north    M5     297.276    155.478
``p2_h1_rx_valid``                        input      north    M5     296.700    155.478
``p2_h1_tx_data[0]``                      output     north    M5     271.500    155.478
``p2_h1_tx_data[1]``                      output     north    M5     272.076    155.478
``p2_h1_tx_data[2]``                      output     north    M5     272.652    155.478
``p2_h1_tx_data[3]``                      output     north    M5     273.180    155.478
``p2_h1_tx_data[4]``                      output     north    M5     273.756    155.478
``p2_h1_tx_data[5]``                      output     north    M5     274.332    155.478
``p2_h1_tx_data[6]``                      output     north    M5     274.908    155.478
``p2_h1_tx_data[7]``                      output     north    M5     275.484    155.478
``p2_h1_tx_data[8]``                      output     north    M5     276.012    155.478
``p2_h1_tx_data[9]``                      output     north    M5     277.068    155.478
``p2_h1_tx_data[10]``                     output     north    M5     277.644    155.478
``p2_h1_tx_data[11]``                     output     north    M5     278.220    155.478
``p2_h1_tx_data[12]``                     output     north    M5     278.748    155.478
``p2_h1_tx_data[13]``                     output     north    M5     279.324    155.478
``p2_h1_tx_data[14]``                     output     north    M5     279.900    155.478
``p2_h1_tx_data[15]``                     output     north    M5     280.476    155.478
``p2_h1_tx_data[16]``                     output     north    M5     281.052    155.478
``p2_h1_tx_data[17]``                     output     north    M5     281.580    155.478
``p2_h1_tx_data[18]``                     output     north    M5     282.684    155.478
``p2_h1_tx_data[19]``                     output     north    M5     283.260    155.478
``p2_h1_tx_valid``                        output     north    M5     283.836    155.478
``p2_sbd_rx``                             input      north    M5     216.204    155.478
``p2_sbd_tx``                             output     north    M5     218.508    155.478
``p2_sbh_rx``                             input      north    M5     220.332    155.478
``p2_sbh_tx``                             output     north    M5     222.684    155.478
``p3_d0_rx_clk``                          input      south    M5     324.252    0.042
``p3_d0_rx_data[0]``                      input      south    M5     325.932    0.042
``p3_d0_rx_data[1]``                      input      south    M5     326.508    0.042
``p3_d0_rx_data[2]``                      input      south    M5     327.084    0.042
``p3_d0_rx_data[3]``                      input      south    M5     327.612    0.042
``p3_d0_rx_data[4]``                      input      south    M5     328.668    0.042
``p3_d0_rx_data[5]``                      input      south    M5     329.244    0.042
``p3_d0_rx_data[6]``                      input      south    M5     329.772    0.042
``p3_d0_rx_data[7]``                      input      south    M5     330.348    0.042
``p3_d0_rx_data[8]``                      input      south    M5     330.924    0.042
``p3_d0_rx_data[9]``                      input      south    M5     331.500    0.042
``p3_d0_rx_data[10]``                     input      south    M5     332.028    0.042
``p3_d0_rx_data[11]``                     input      south    M5     332.604    0.042
``p3_d0_rx_data[12]``                     input      south    M5     333.708    0.042
``p3_d0_rx_data[13]``                     input      south    M5     334.284    0.042
``p3_d0_rx_data[14]``                     input      south    M5     334.812    0.042
``p3_d0_rx_data[15]``                     input      south    M5     335.388    0.042
``p3_d0_rx_data[16]``                     input      south    M5     335.964    0.042
``p3_d0_rx_data[17]``                     input      south    M5     336.492    0.042
``p3_d0_rx_data[18]``                     input      south    M5     337.068    0.042
``p3_d0_rx_data[19]``                     input      south    M5     337.644    0.042
``p3_d0_rx_rst_n``                        input      south    M5     324.828    0.042
``p3_d0_rx_valid``                        input      south    M5     325.356    0.042
``p3_d0_tx_data[0]``                      output     south    M5     339.228    0.042
``p3_d0_tx_data[1]``                      output     south    M5     339.804    0.042
``p3_d0_tx_data[2]``                      output     south    M5     340.380    0.042
``p3_d0_tx_data[3]``                      output     south    M5     340.908    0.042
``p3_d0_tx_data[4]``                      output     south    M5     341.484    0.042
``p3_d0_tx_data[5]``                      output     south    M5     342.060    0.042
``p3_d0_tx_data[6]``                      output     south    M5     342.636    0.042
``p3_d0_tx_data[7]``                      output     south    M5     343.164    0.042
``p3_d0_tx_data[8]``                      output     south    M5     343.740    0.042
``p3_d0_tx_data[9]``                      output     south    M5     344.844    0.042
``p3_d0_tx_data[10]``                     output     south    M5     345.420    0.042
``p3_d0_tx_data[11]``                     output     south    M5     345.948    0.042
``p3_d0_tx_data[12]``                     output     south    M5     346.524    0.042
``p3_d0_tx_data[13]``                     output     south    M5     347.100    0.042
``p3_d0_tx_data[14]``                     output     south    M5     347.628    0.042
``p3_d0_tx_data[15]``                     output     south    M5     348.204    0.042
``p3_d0_tx_data[16]``                     output     south    M5     348.780    0.042
``p3_d0_tx_data[17]``                     output     south    M5     349.356    0.042
``p3_d0_tx_data[18]``                     output     south    M5     350.364    0.042
``p3_d0_tx_data[19]``                     output     south    M5     350.940    0.042
``p3_d0_tx_valid``                        output     south    M5     338.220    0.042
``p3_d1_rx_clk``                          input      south    M5     381.660    0.042
``p3_d1_rx_data[0]``                      input      south    M5     368.220    0.042
``p3_d1_rx_data[1]``                      input      south    M5     368.748    0.042
``p3_d1_rx_data[2]``                      input      south    M5     369.324    0.042
``p3_d1_rx_data[3]``                      input      south    M5     369.900    0.042
``p3_d1_rx_data[4]``                      input      south    M5     370.476    0.042
``p3_d1_rx_data[5]``                      input      south    M5     371.532    0.042
``p3_d1_rx_data[6]``                      input      south    M5     372.060    0.042
``p3_d1_rx_data[7]``                      input      south    M5     372.636    0.042
``p3_d1_rx_data[8]``                      input      south    M5     373.212    0.042
``p3_d1_rx_data[9]``                      input      south    M5     373.788    0.042
``p3_d1_rx_data[10]``                     input      south    M5     374.364    0.042
``p3_d1_rx_data[11]``                     input      south    M5     374.892    0.042
``p3_d1_rx_data[12]``                     input      south    M5     375.468    0.042
``p3_d1_rx_data[13]``                     input      south    M5     376.044    0.042
``p3_d1_rx_data[14]``                     input      south    M5     377.148    0.042
``p3_d1_rx_data[15]``                     input      south    M5     377.676    0.042
``p3_d1_rx_data[16]``                     input      south    M5     378.252    0.042
``p3_d1_rx_data[17]``                     input      south    M5     378.828    0.042
``p3_d1_rx_data[18]``                     input      south    M5     379.404    0.042
``p3_d1_rx_data[19]``                     input      south    M5     379.980    0.042
``p3_d1_rx_rst_n``                        input      south    M5     381.084    0.042
``p3_d1_rx_valid``                        input      south    M5     380.508    0.042
``p3_d1_tx_data[0]``                      output     south    M5     355.308    0.042
``p3_d1_tx_data[1]``                      output     south    M5     355.884    0.042
``p3_d1_tx_data[2]``                      output     south    M5     356.460    0.042
``p3_d1_tx_data[3]``                      output     south    M5     356.988    0.042
``p3_d1_tx_data[4]``                      output     south    M5     357.564    0.042
``p3_d1_tx_data[5]``                      output     south    M5     358.140    0.042
``p3_d1_tx_data[6]``                      output     south    M5     358.716    0.042
``p3_d1_tx_data[7]``                      output     south    M5     359.292    0.042
``p3_d1_tx_data[8]``                      output     south    M5     359.820    0.042
``p3_d1_tx_data[9]``                      output     south    M5     360.876    0.042
``p3_d1_tx_data[10]``                     output     south    M5     361.452    0.042
``p3_d1_tx_data[11]``                     output     south    M5     362.028    0.042
``p3_d1_tx_data[12]``                     output     south    M5     362.556    0.042
``p3_d1_tx_data[13]``                     output     south    M5     363.132    0.042
``p3_d1_tx_data[14]``                     output     south    M5     363.708    0.042
``p3_d1_tx_data[15]``                     output     south    M5     364.284    0.042
``p3_d1_tx_data[16]``                     output     south    M5     364.860    0.042
``p3_d1_tx_data[17]``                     output     south    M5     365.388    0.042
``p3_d1_tx_data[18]``                     output     south    M5     366.492    0.042
``p3_d1_tx_data[19]``                     output     south    M5     367.068    0.042
``p3_d1_tx_valid``                        output     south    M5     367.644    0.042
``p3_h0_rx_clk``                          input      north    M5     324.252    155.478
``p3_h0_rx_data[0]``                      input      north    M5     325.932    155.478
``p3_h0_rx_data[1]``                      input      north    M5     326.508    155.478
``p3_h0_rx_data[2]``                      input      north    M5     327.084    155.478
``p3_h0_rx_data[3]``                      input      north    M5     327.612    155.478
``p3_h0_rx_data[4]``                      input      north    M5     328.668    155.478
``p3_h0_rx_data[5]``                      input      north    M5     329.244    155.478
``p3_h0_rx_data[6]``                      input      north    M5     329.772    155.478
``p3_h0_rx_data[7]``                      input      north    M5     330.348    155.478
``p3_h0_rx_data[8]``                      input      north    M5     330.924    155.478
``p3_h0_rx_data[9]``                      input      north    M5     331.500    155.478
``p3_h0_rx_data[10]``                     input      north    M5     332.028    155.478
``p3_h0_rx_data[11]``                     input      north    M5     332.604    155.478
``p3_h0_rx_data[12]``                     input      north    M5     333.708    155.478
``p3_h0_rx_data[13]``                     input      north    M5     334.284    155.478
``p3_h0_rx_data[14]``                     input      north    M5     334.812    155.478
``p3_h0_rx_data[15]``                     input      north    M5     335.388    155.478
``p3_h0_rx_data[16]``                     input      north    M5     335.964    155.478
``p3_h0_rx_data[17]``                     input      north    M5     336.492    155.478
``p3_h0_rx_data[18]``                     input      north    M5     337.068    155.478
``p3_h0_rx_data[19]``                     input      north    M5     337.644    155.478
``p3_h0_rx_rst_n``                        input      north    M5     324.828    155.478
``p3_h0_rx_valid``                        input      north    M5     325.356    155.478
``p3_h0_tx_data[0]``                      output     north    M5     339.228    155.478
``p3_h0_tx_data[1]``                      output     north    M5     339.804    155.478
``p3_h0_tx_data[2]``                      output     north    M5     340.380    155.478
``p3_h0_tx_data[3]``                      output     north    M5     340.908    155.478
``p3_h0_tx_data[4]``                      output     north    M5     341.484    155.478
``p3_h0_tx_data[5]``                      output     north    M5     342.060    155.478
``p3_h0_tx_data[6]``                      output     north    M5     342.636    155.478
``p3_h0_tx_data[7]``                      output     north    M5     343.164    155.478
``p3_h0_tx_data[8]``                      output     north    M5     343.740    155.478
``p3_h0_tx_data[9]``                      output     north    M5     344.844    155.478
``p3_h0_tx_data[10]``                     output     north    M5     345.420    155.478
``p3_h0_tx_data[11]``                     output     north    M5     345.948    155.478
``p3_h0_tx_data[12]``                     output     north    M5     346.524    155.478
``p3_h0_tx_data[13]``                     output     north    M5     347.100    155.478
``p3_h0_tx_data[14]``                     output     north    M5     347.628    155.478
``p3_h0_tx_data[15]``                     output     north    M5     348.204    155.478
``p3_h0_tx_data[16]``                     output     north    M5     348.780    155.478
``p3_h0_tx_data[17]``                     output     north    M5     349.356    155.478
``p3_h0_tx_data[18]``                     output     north    M5     350.364    155.478
``p3_h0_tx_data[19]``                     output     north    M5     350.940    155.478
``p3_h0_tx_valid``                        output     north    M5     338.220    155.478
``p3_h1_rx_clk``                          input      north    M5     381.660    155.478
``p3_h1_rx_data[0]``                      input      north    M5     368.220    155.478
``p3_h1_rx_data[1]``                      input      north    M5     368.748    155.478
``p3_h1_rx_data[2]``                      input      north    M5     369.324    155.478
``p3_h1_rx_data[3]``                      input      north    M5     369.900    155.478
``p3_h1_rx_data[4]``                      input      north    M5     370.476    155.478
``p3_h1_rx_data[5]``                      input      north    M5     371.532    155.478
``p3_h1_rx_data[6]``                      input      north    M5     372.060    155.478
``p3_h1_rx_data[7]``                      input      north    M5     372.636    155.478
``p3_h1_rx_data[8]``                      input      north    M5     373.212    155.478
``p3_h1_rx_data[9]``                      input      north    M5     373.788    155.478
``p3_h1_rx_data[10]``                     input      north    M5     374.364    155.478
``p3_h1_rx_data[11]``                     input      north    M5     374.892    155.478
``p3_h1_rx_data[12]``                     input      north    M5     375.468    155.478
``p3_h1_rx_data[13]``                     input      north    M5     376.044    155.478
``p3_h1_rx_data[14]``                     input      north    M5     377.148    155.478
``p3_h1_rx_data[15]``                     input      north    M5     377.676    155.478
``p3_h1_rx_data[16]``                     input      north    M5     378.252    155.478
``p3_h1_rx_data[17]``                     input      north    M5     378.828    155.478
``p3_h1_rx_data[18]``                     input      north    M5     379.404    155.478
``p3_h1_rx_data[19]``                     input      north    M5     379.980    155.478
``p3_h1_rx_rst_n``                        input      north    M5     381.084    155.478
``p3_h1_rx_valid``                        input      north    M5     380.508    155.478
``p3_h1_tx_data[0]``                      output     north    M5     355.308    155.478
``p3_h1_tx_data[1]``                      output     north    M5     355.884    155.478
``p3_h1_tx_data[2]``                      output     north    M5     356.460    155.478
``p3_h1_tx_data[3]``                      output     north    M5     356.988    155.478
``p3_h1_tx_data[4]``                      output     north    M5     357.564    155.478
``p3_h1_tx_data[5]``                      output     north    M5     358.140    155.478
``p3_h1_tx_data[6]``                      output     north    M5     358.716    155.478
``p3_h1_tx_data[7]``                      output     north    M5     359.292    155.478
``p3_h1_tx_data[8]``                      output     north    M5     359.820    155.478
``p3_h1_tx_data[9]``                      output     north    M5     360.876    155.478
``p3_h1_tx_data[10]``                     output     north    M5     361.452    155.478
``p3_h1_tx_data[11]``                     output     north    M5     362.028    155.478
``p3_h1_tx_data[12]``                     output     north    M5     362.556    155.478
``p3_h1_tx_data[13]``                     output     north    M5     363.132    155.478
``p3_h1_tx_data[14]``                     output     north    M5     363.708    155.478
``p3_h1_tx_data[15]``                     output     north    M5     364.284    155.478
``p3_h1_tx_data[16]``                     output     north    M5     364.860    155.478
``p3_h1_tx_data[17]``                     output     north    M5     365.388    155.478
``p3_h1_tx_data[18]``                     output     north    M5     366.492    155.478
``p3_h1_tx_data[19]``                     output     north    M5     367.068    155.478
``p3_h1_tx_valid``                        output     north    M5     367.644    155.478
``p3_sbd_rx``                             input      north    M5     224.460    155.478
``p3_sbd_tx``                             output     north    M5     226.284    155.478
``p3_sbh_rx``                             input      north    M5     228.588    155.478
``p3_sbh_tx``                             output     north    M5     230.412    155.478
``ring_clk``                              input      north    M5     192.492    155.478
``ring_in_data[0]``                       input      north    M5     187.740    155.478
``ring_in_data[1]``                       input      north    M5     188.220    155.478
``ring_in_data[2]``                       input      north    M5     188.700    155.478
``ring_in_data[3]``                       input      north    M5     189.132    155.478
``ring_in_data[4]``                       input      north    M5     189.612    155.478
``ring_in_data[5]``                       input      north    M5     190.620    155.478
``ring_in_data[6]``                       input      north    M5     191.100    155.478
``ring_in_data[7]``                       input      north    M5     191.532    155.478
``ring_in_valid``                         input      north    M5     192.012    155.478
``ring_out_data[0]``                      output     north    M5     197.676    155.478
``ring_out_data[1]``                      output     north    M5     198.156    155.478
``ring_out_data[2]``                      output     north    M5     198.588    155.478
``ring_out_data[3]``                      output     north    M5     199.068    155.478
``ring_out_data[4]``                      output     north    M5     199.548    155.478
``ring_out_data[5]``                      output     north    M5     200.028    155.478
``ring_out_data[6]``                      output     north    M5     200.460    155.478
``ring_out_data[7]``                      output     north    M5     201.468    155.478
``ring_out_valid``                        output     north    M5     201.948    155.478
``ring_rst_n``                            input      north    M5     192.972    155.478
``scan_en``                               input      north    M5     193.884    155.478
``scan_in[0]``                            input      north    M5     173.484    155.478
``scan_in[1]``                            input      north    M5     174.684    155.478
``scan_in[2]``                            input      north    M5     175.404    155.478
``scan_in[3]``                            input      north    M5     176.124    155.478
``scan_in[4]``                            input      north    M5     176.892    155.478
``scan_in[5]``                            input      north    M5     177.612    155.478
``scan_in[6]``                            input      north    M5     178.332    155.478
``scan_in[7]``                            input      north    M5     179.580    155.478
``scan_in[8]``                            input      north    M5     180.300    155.478
``scan_in[9]``                            input      north    M5     181.020    155.478
``scan_in[10]``                           input      north    M5     181.740    155.478
``scan_in[11]``                           input      north    M5     182.508    155.478
``scan_in[12]``                           input      north    M5     183.228    155.478
``scan_in[13]``                           input      north    M5     183.948    155.478
``scan_in[14]``                           input      north    M5     185.148    155.478
``scan_in[15]``                           input      north    M5     185.868    155.478
``scan_in[16]``                           input      north    M5     186.588    155.478
``scan_in[17]``                           input      north    M5     187.308    155.478
``scan_in[18]``                           input      north    M5     201.996    155.478
``scan_in[19]``                           input      north    M5     202.764    155.478
``scan_in[20]``                           input      north    M5     203.484    155.478
``scan_in[21]``                           input      north    M5     204.252    155.478
``scan_in[22]``                           input      north    M5     205.020    155.478
``scan_in[23]``                           input      north    M5     205.740    155.478
``scan_in[24]``                           input      north    M5     206.988    155.478
``scan_in[25]``                           input      north    M5     207.756    155.478
``scan_in[26]``                           input      north    M5     208.476    155.478
``scan_in[27]``                           input      north    M5     209.244    155.478
``scan_in[28]``                           input      north    M5     210.012    155.478
``scan_in[29]``                           input      north    M5     210.732    155.478
``scan_in[30]``                           input      north    M5     212.028    155.478
``scan_in[31]``                           input      north    M5     212.796    155.478
``scan_in[32]``                           input      north    M5     213.516    155.478
``scan_in[33]``                           input      north    M5     214.284    155.478
``scan_in[34]``                           input      north    M5     215.052    155.478
``scan_in[35]``                           input      north    M5     215.772    155.478
``scan_in[36]``                           input      north    M5     194.364    155.478
``scan_in[37]``                           input      north    M5     195.804    155.478
``scan_in[38]``                           input      north    M5     196.716    155.478
``scan_out[0]``                           output     north    M5     174.348    155.478
``scan_out[1]``                           output     north    M5     175.068    155.478
``scan_out[2]``                           output     north    M5     175.788    155.478
``scan_out[3]``                           output     north    M5     176.508    155.478
``scan_out[4]``                           output     north    M5     177.228    155.478
``scan_out[5]``                           output     north    M5     177.948    155.478
``scan_out[6]``                           output     north    M5     178.668    155.478
``scan_out[7]``                           output     north    M5     179.964    155.478
``scan_out[8]``                           output     north    M5     180.684    155.478
``scan_out[9]``                           output     north    M5     181.404    155.478
``scan_out[10]``                          output     north    M5     182.124    155.478
``scan_out[11]``                          output     north    M5     182.844    155.478
``scan_out[12]``                          output     north    M5     183.564    155.478
``scan_out[13]``                          output     north    M5     184.284    155.478
``scan_out[14]``                          output     north    M5     185.532    155.478
``scan_out[15]``                          output     north    M5     186.252    155.478
``scan_out[16]``                          output     north    M5     186.972    155.478
``scan_out[17]``                          output     north    M5     187.692    155.478
``scan_out[18]``                          output     north    M5     202.380    155.478
``scan_out[19]``                          output     north    M5     203.100    155.478
``scan_out[20]``                          output     north    M5     203.868    155.478
``scan_out[21]``                          output     north    M5     204.636    155.478
``scan_out[22]``                          output     north    M5     205.356    155.478
``scan_out[23]``                          output     north    M5     206.604    155.478
``scan_out[24]``                          output     north    M5     207.372    155.478
``scan_out[25]``                          output     north    M5     208.092    155.478
``scan_out[26]``                          output     north    M5     208.860    155.478
``scan_out[27]``                          output     north    M5     209.628    155.478
``scan_out[28]``                          output     north    M5     210.348    155.478
``scan_out[29]``                          output     north    M5     211.116    155.478
``scan_out[30]``                          output     north    M5     212.412    155.478
``scan_out[31]``                          output     north    M5     213.132    155.478
``scan_out[32]``                          output     north    M5     213.900    155.478
``scan_out[33]``                          output     north    M5     214.668    155.478
``scan_out[34]``                          output     north    M5     215.388    155.478
``scan_out[35]``                          output     north    M5     216.156    155.478
``scan_out[36]``                          output     north    M5     194.844    155.478
``scan_out[37]``                          output     north    M5     196.236    155.478
``scan_out[38]``                          output     north    M5     197.196    155.478
========================================  =========  =======  =====  =========  =========

The supply pins are vertical straps, listed below by layer with the x of
each strap's centre. The via landings are the short shapes at which the
straps meet the vias below them.

======  ============  =========  ======  =======================================================================================================================================================================================================================================================================================================================================================================================================
Pin     Layer         Width      Shapes  x of each strap
======  ============  =========  ======  =======================================================================================================================================================================================================================================================================================================================================================================================================
VDD     M9            2.000      45      7.020, 15.660, 24.300, 32.940, 41.580, 50.220, 58.860, 67.500, 76.140, 84.780, 93.420, 102.060, 110.700, 119.340, 127.980, 136.620, 145.260, 153.900, 162.540, 171.180, 179.820, 188.460, 197.100, 205.740, 214.380, 223.020, 231.660, 240.300, 248.940, 257.580, 266.220, 274.860, 283.500, 292.140, 300.780, 309.420, 318.060, 326.700, 335.340, 343.980, 352.620, 361.260, 369.900, 378.540, 387.180
VDD     via landings             142
VSS     M9            2.000      45      2.700, 11.340, 19.980, 28.620, 37.260, 45.900, 54.540, 63.180, 71.820, 80.460, 89.100, 97.740, 106.380, 115.020, 123.660, 132.300, 140.940, 149.580, 158.220, 166.860, 175.500, 184.140, 192.780, 201.420, 210.060, 218.700, 227.340, 235.980, 244.620, 253.260, 261.900, 270.540, 279.180, 287.820, 296.460, 305.100, 313.740, 322.380, 331.020, 339.660, 348.300, 356.940, 365.580, 374.220, 382.860
VSS     via landings             148
======  ============  =========  ======  =======================================================================================================================================================================================================================================================================================================================================================================================================

3. PLL Keep-Out
===============

The keep-out for the core PLL and its filter is listed below.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Box                         x 174.832 to 214.832, y 0.000 to 30.000
Placement blockage          hard, over the whole box
Routing blockages           M1, M2, M3, M4, M5, M6, M7, M8, M9, Pad, over the whole box
Supply shapes inside        0
``core_clk`` pin            M5 at x 194.844, y 30.300
==========================  ==================================================

The grid stops at the keep-out. The supply shapes that end within 2 um of
its boundary are listed below, with the coordinate of the nearest end.

======  ======  ======  ======  ============
Net     Layer   Side    Shapes  Ends at
======  ======  ======  ======  ============
VDD     M1      east    1       214.866
VDD     M1      north   3       30.501
VDD     M1      west    1       174.798
VDD     M2      east    1       214.866
VDD     M2      north   3       30.501
VDD     M2      west    1       174.798
VDD     M3      north   3       30.493
VDD     M3      west    1       173.937
VDD     M5      north   1       30.487
VDD     M5      west    1       173.952
VDD     M6      west    1       174.294
VDD     M7      west    1       174.294
VDD     M9      north   1       31.000
VSS     M1      east    1       214.866
VSS     M1      north   4       30.231
VSS     M1      west    1       174.798
VSS     M2      east    1       214.866
VSS     M2      north   4       30.231
VSS     M2      west    1       174.798
VSS     M3      north   4       30.223
VSS     M3      west    1       173.745
VSS     M5      north   1       30.217
VSS     M5      west    1       173.760
VSS     M6      east    1       215.856
VSS     M6      west    1       173.760
VSS     M7      east    1       215.856
VSS     M7      west    1       172.944
VSS     M8      east    1       215.856
VSS     M8      west    1       172.944
VSS     M9      north   1       31.000
======  ======  ======  ======  ============
