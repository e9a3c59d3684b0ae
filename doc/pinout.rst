Caramel-RX pinout
=================

This note is generated from the pad ring of the final layout by the command
below, and ``make pinout`` fails when this copy differs from a fresh one. It is
not edited by hand::

   python3 scripts/gen_pinout.py --out doc/pinout.rst

Package
-------

The 3.04 mm die is packaged in an 88-lead QFN with 22 leads a side. It is
mounted face up and unrotated, so its north edge faces the package's north
side. Lead 1 is the top lead of the west side, next to the north-west corner,
and the leads are numbered counter-clockwise seen from the top, which is the
usual JEDEC numbering.

.. list-table::
   :header-rows: 1

   * - side
     - leads
     - numbered
   * - west
     - 1 to 22
     - north to south
   * - south
     - 23 to 44
     - west to east
   * - east
     - 45 to 66
     - south to north
   * - north
     - 67 to 88
     - east to west

The pad ring holds 82 pads on 30 sites of 80 um a side, so 6 of the 88 leads
carry no pad (82 + 6 = 88). The 12 core supply pads (``VDD``, ``VSS``) feed the
1.2 V core. All other pads belong to the 3.3 V I/O ring (``IOVDD``, ``IOVSS``),
which the pad cells join by abutment and to which each of them clamps. The
analog pads pass the LVDS lines straight to the receiver macro, which takes its
analog supply from ``rx_avdd`` and ``rx_avss`` alone.

Bonding
-------

Every pad has a 70 um bond pad in the band between the pad ring and the seal
ring, centred on the pad and abutting its outer edge, and the wire starts at
the bond pad's centre. Pads are bonded to leads in ring order, so that no two
bond wires cross. Going counter-clockwise round the die and the package, the
bond pads meet rising lead numbers, and the unused leads form one block. Each
wire is judged by its offset, the distance in lead pitches from its lead to the
point of the lead row that lies straight out from its bond pad as seen from the
die centre. With the die centred in a square package, that point lies at the
same fraction of the same side as the bond pad. Offsets are positive
counter-clockwise. Of every start lead and every place of the unused block, we
take the assignment with the smallest largest offset, and among those the
smallest sum of offsets.

The largest offset is 8.4 lead pitches, at ``adc_d_p[0]`` (lead 19). The unused
leads are 77 to 82 on the north side. The table below counts the 18 pads that
bond to leads round a corner. Every LVDS pair is bonded to two adjacent leads
of one side.

.. list-table::
   :header-rows: 1

   * - lead side
     - leads
     - west pads
     - south pads
     - east pads
     - north pads
     - unused
   * - west
     - 22
     - 16
     - 6
     - 0
     - 0
     - 0
   * - south
     - 22
     - 0
     - 20
     - 2
     - 0
     - 0
   * - east
     - 22
     - 0
     - 0
     - 22
     - 0
     - 0
   * - north
     - 22
     - 4
     - 0
     - 6
     - 6
     - 6
   * - all
     - 88
     - 20
     - 26
     - 30
     - 6
     - 6

Leads
-----

Pad sites are numbered from 1 to 30, from the west on the south and north sides
and from the south on the east and west sides. Bond pad centres count from the
die's south-west corner. An unused lead is not bonded and is marked NC.

.. list-table::
   :header-rows: 1
   :widths: 6 8 16 20 9 18 12 7 7 7

   * - lead
     - lead side
     - signal or supply
     - pad instance
     - pad site
     - pad cell
     - bond pad centre (um)
     - dir
     - domain
     - offset
   * - 1
     - west
     - ``spi_cs_n``
     - ``u_pad_spi_cs_n``
     - west 22
     - ``sg13g2_IOPadIn``
     - 105.0, 2040.0
     - in
     - I/O
     - -6.7
   * - 2
     - west
     - ``spi_sclk``
     - ``u_pad_spi_sclk``
     - west 21
     - ``sg13g2_IOPadIn``
     - 105.0, 1960.0
     - in
     - I/O
     - -6.3
   * - 3
     - west
     - ``pll_lock``
     - ``u_pad_pll_lock``
     - west 20
     - ``sg13g2_IOPadOut16mA``
     - 105.0, 1880.0
     - out
     - I/O
     - -5.9
   * - 4
     - west
     - ``frame_clk``
     - ``u_pad_frame_clk``
     - west 19
     - ``sg13g2_IOPadIn``
     - 105.0, 1800.0
     - in
     - I/O
     - -5.5
   * - 5
     - west
     - ``rst_n``
     - ``u_pad_rst_n``
     - west 18
     - ``sg13g2_IOPadIn``
     - 105.0, 1720.0
     - in
     - I/O
     - -5.1
   * - 6
     - west
     - ``IOVSS``
     - ``u_iovss_w0``
     - west 16
     - ``sg13g2_IOPadIOVss``
     - 105.0, 1560.0
     - ground
     - I/O
     - -5.2
   * - 7
     - west
     - ``IOVDD``
     - ``u_iovdd_w0``
     - west 14
     - ``sg13g2_IOPadIOVdd``
     - 105.0, 1400.0
     - power
     - I/O
     - -5.4
   * - 8
     - west
     - ``test_mode``
     - ``u_pad_test_mode``
     - west 12
     - ``sg13g2_IOPadIn``
     - 105.0, 1240.0
     - in
     - I/O
     - -5.5
   * - 9
     - west
     - ``scan_clk``
     - ``u_pad_scan_clk``
     - west 11
     - ``sg13g2_IOPadIn``
     - 105.0, 1160.0
     - in
     - I/O
     - -5.1
   * - 10
     - west
     - ``scan_en``
     - ``u_pad_scan_en``
     - west 10
     - ``sg13g2_IOPadIn``
     - 105.0, 1080.0
     - in
     - I/O
     - -4.7
   * - 11
     - west
     - ``scan_in[3]``
     - ``u_pad_scan_in[3]``
     - west 9
     - ``sg13g2_IOPadIn``
     - 105.0, 1000.0
     - in
     - I/O
     - -4.3
   * - 12
     - west
     - ``scan_in[2]``
     - ``u_pad_scan_in[2]``
     - west 8
     - ``sg13g2_IOPadIn``
     - 105.0, 920.0
     - in
     - I/O
     - -3.8
   * - 13
     - west
     - ``scan_in[1]``
     - ``u_pad_scan_in[1]``
     - west 7
     - ``sg13g2_IOPadIn``
     - 105.0, 840.0
     - in
     - I/O
     - -3.4
   * - 14
     - west
     - ``scan_in[0]``
     - ``u_pad_scan_in[0]``
     - west 6
     - ``sg13g2_IOPadIn``
     - 105.0, 760.0
     - in
     - I/O
     - -3.0
   * - 15
     - west
     - ``VSS``
     - ``u_vss_w0``
     - west 4
     - ``sg13g2_IOPadVss``
     - 105.0, 600.0
     - ground
     - core
     - -3.2
   * - 16
     - west
     - ``VDD``
     - ``u_vdd_w0``
     - west 2
     - ``sg13g2_IOPadVdd``
     - 105.0, 440.0
     - power
     - core
     - -3.3
   * - 17
     - west
     - ``VDD``
     - ``u_vdd_s0``
     - south 1
     - ``sg13g2_IOPadVdd``
     - 360.0, 105.0
     - power
     - core
     - -8.1
   * - 18
     - west
     - ``VSS``
     - ``u_vss_s0``
     - south 3
     - ``sg13g2_IOPadVss``
     - 520.0, 105.0
     - ground
     - core
     - -8.3
   * - 19
     - west
     - ``adc_d_p[0]``
     - ``u_pad_adc_d_p[0]``
     - south 5
     - ``sg13g2_IOPadAnalog``
     - 680.0, 105.0
     - inout
     - I/O
     - -8.4
   * - 20
     - west
     - ``adc_d_n[0]``
     - ``u_pad_adc_d_n[0]``
     - south 6
     - ``sg13g2_IOPadAnalog``
     - 760.0, 105.0
     - inout
     - I/O
     - -8.0
   * - 21
     - west
     - ``adc_d_p[1]``
     - ``u_pad_adc_d_p[1]``
     - south 7
     - ``sg13g2_IOPadAnalog``
     - 840.0, 105.0
     - inout
     - I/O
     - -7.6
   * - 22
     - west
     - ``adc_d_n[1]``
     - ``u_pad_adc_d_n[1]``
     - south 8
     - ``sg13g2_IOPadAnalog``
     - 920.0, 105.0
     - inout
     - I/O
     - -7.2
   * - 23
     - south
     - ``adc_d_p[2]``
     - ``u_pad_adc_d_p[2]``
     - south 9
     - ``sg13g2_IOPadAnalog``
     - 1000.0, 105.0
     - inout
     - I/O
     - -6.7
   * - 24
     - south
     - ``adc_d_n[2]``
     - ``u_pad_adc_d_n[2]``
     - south 10
     - ``sg13g2_IOPadAnalog``
     - 1080.0, 105.0
     - inout
     - I/O
     - -6.3
   * - 25
     - south
     - ``adc_d_p[3]``
     - ``u_pad_adc_d_p[3]``
     - south 11
     - ``sg13g2_IOPadAnalog``
     - 1160.0, 105.0
     - inout
     - I/O
     - -5.9
   * - 26
     - south
     - ``adc_d_n[3]``
     - ``u_pad_adc_d_n[3]``
     - south 12
     - ``sg13g2_IOPadAnalog``
     - 1240.0, 105.0
     - inout
     - I/O
     - -5.5
   * - 27
     - south
     - ``adc_fco_p``
     - ``u_pad_adc_fco_p``
     - south 13
     - ``sg13g2_IOPadAnalog``
     - 1320.0, 105.0
     - inout
     - I/O
     - -5.1
   * - 28
     - south
     - ``adc_fco_n``
     - ``u_pad_adc_fco_n``
     - south 14
     - ``sg13g2_IOPadAnalog``
     - 1400.0, 105.0
     - inout
     - I/O
     - -4.6
   * - 29
     - south
     - ``rx_avdd``
     - ``u_pad_rx_avdd``
     - south 15
     - ``sg13g2_IOPadAnalog``
     - 1480.0, 105.0
     - inout
     - I/O
     - -4.2
   * - 30
     - south
     - ``rx_avss``
     - ``u_pad_rx_avss``
     - south 16
     - ``sg13g2_IOPadAnalog``
     - 1560.0, 105.0
     - inout
     - I/O
     - -3.8
   * - 31
     - south
     - ``adc_dco_p``
     - ``u_pad_adc_dco_p``
     - south 17
     - ``sg13g2_IOPadAnalog``
     - 1640.0, 105.0
     - inout
     - I/O
     - -3.4
   * - 32
     - south
     - ``adc_dco_n``
     - ``u_pad_adc_dco_n``
     - south 18
     - ``sg13g2_IOPadAnalog``
     - 1720.0, 105.0
     - inout
     - I/O
     - -2.9
   * - 33
     - south
     - ``adc_d_p[4]``
     - ``u_pad_adc_d_p[4]``
     - south 19
     - ``sg13g2_IOPadAnalog``
     - 1800.0, 105.0
     - inout
     - I/O
     - -2.5
   * - 34
     - south
     - ``adc_d_n[4]``
     - ``u_pad_adc_d_n[4]``
     - south 20
     - ``sg13g2_IOPadAnalog``
     - 1880.0, 105.0
     - inout
     - I/O
     - -2.1
   * - 35
     - south
     - ``adc_d_p[5]``
     - ``u_pad_adc_d_p[5]``
     - south 21
     - ``sg13g2_IOPadAnalog``
     - 1960.0, 105.0
     - inout
     - I/O
     - -1.7
   * - 36
     - south
     - ``adc_d_n[5]``
     - ``u_pad_adc_d_n[5]``
     - south 22
     - ``sg13g2_IOPadAnalog``
     - 2040.0, 105.0
     - inout
     - I/O
     - -1.3
   * - 37
     - south
     - ``adc_d_p[6]``
     - ``u_pad_adc_d_p[6]``
     - south 23
     - ``sg13g2_IOPadAnalog``
     - 2120.0, 105.0
     - inout
     - I/O
     - -0.8
   * - 38
     - south
     - ``adc_d_n[6]``
     - ``u_pad_adc_d_n[6]``
     - south 24
     - ``sg13g2_IOPadAnalog``
     - 2200.0, 105.0
     - inout
     - I/O
     - -0.4
   * - 39
     - south
     - ``adc_d_p[7]``
     - ``u_pad_adc_d_p[7]``
     - south 25
     - ``sg13g2_IOPadAnalog``
     - 2280.0, 105.0
     - inout
     - I/O
     - +0.0
   * - 40
     - south
     - ``adc_d_n[7]``
     - ``u_pad_adc_d_n[7]``
     - south 26
     - ``sg13g2_IOPadAnalog``
     - 2360.0, 105.0
     - inout
     - I/O
     - +0.4
   * - 41
     - south
     - ``VDD``
     - ``u_vdd_s1``
     - south 28
     - ``sg13g2_IOPadVdd``
     - 2520.0, 105.0
     - power
     - core
     - +0.3
   * - 42
     - south
     - ``VSS``
     - ``u_vss_s1``
     - south 30
     - ``sg13g2_IOPadVss``
     - 2680.0, 105.0
     - ground
     - core
     - +0.1
   * - 43
     - south
     - ``out_data[0]``
     - ``u_pad_out_data[0]``
     - east 1
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 360.0
     - out
     - I/O
     - -4.1
   * - 44
     - south
     - ``out_data[1]``
     - ``u_pad_out_data[1]``
     - east 2
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 440.0
     - out
     - I/O
     - -3.7
   * - 45
     - east
     - ``out_data[2]``
     - ``u_pad_out_data[2]``
     - east 3
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 520.0
     - out
     - I/O
     - -3.3
   * - 46
     - east
     - ``out_data[3]``
     - ``u_pad_out_data[3]``
     - east 4
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 600.0
     - out
     - I/O
     - -2.8
   * - 47
     - east
     - ``out_data[4]``
     - ``u_pad_out_data[4]``
     - east 5
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 680.0
     - out
     - I/O
     - -2.4
   * - 48
     - east
     - ``out_data[5]``
     - ``u_pad_out_data[5]``
     - east 6
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 760.0
     - out
     - I/O
     - -2.0
   * - 49
     - east
     - ``IOVDD``
     - ``u_iovdd_e0``
     - east 7
     - ``sg13g2_IOPadIOVdd``
     - 2935.0, 840.0
     - power
     - I/O
     - -1.6
   * - 50
     - east
     - ``IOVSS``
     - ``u_iovss_e0``
     - east 8
     - ``sg13g2_IOPadIOVss``
     - 2935.0, 920.0
     - ground
     - I/O
     - -1.2
   * - 51
     - east
     - ``out_data[6]``
     - ``u_pad_out_data[6]``
     - east 9
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 1000.0
     - out
     - I/O
     - -0.7
   * - 52
     - east
     - ``out_data[7]``
     - ``u_pad_out_data[7]``
     - east 10
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 1080.0
     - out
     - I/O
     - -0.3
   * - 53
     - east
     - ``out_data[8]``
     - ``u_pad_out_data[8]``
     - east 11
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 1160.0
     - out
     - I/O
     - +0.1
   * - 54
     - east
     - ``out_data[9]``
     - ``u_pad_out_data[9]``
     - east 12
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 1240.0
     - out
     - I/O
     - +0.5
   * - 55
     - east
     - ``out_data[10]``
     - ``u_pad_out_data[10]``
     - east 13
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 1320.0
     - out
     - I/O
     - +0.9
   * - 56
     - east
     - ``out_data[11]``
     - ``u_pad_out_data[11]``
     - east 14
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 1400.0
     - out
     - I/O
     - +1.4
   * - 57
     - east
     - ``out_strobe``
     - ``u_pad_out_strobe``
     - east 15
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 1480.0
     - out
     - I/O
     - +1.8
   * - 58
     - east
     - ``out_clk``
     - ``u_pad_out_clk``
     - east 16
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 1560.0
     - out
     - I/O
     - +2.2
   * - 59
     - east
     - ``out_data[12]``
     - ``u_pad_out_data[12]``
     - east 17
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 1640.0
     - out
     - I/O
     - +2.6
   * - 60
     - east
     - ``out_data[13]``
     - ``u_pad_out_data[13]``
     - east 18
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 1720.0
     - out
     - I/O
     - +3.1
   * - 61
     - east
     - ``out_data[14]``
     - ``u_pad_out_data[14]``
     - east 19
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 1800.0
     - out
     - I/O
     - +3.5
   * - 62
     - east
     - ``out_data[15]``
     - ``u_pad_out_data[15]``
     - east 20
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 1880.0
     - out
     - I/O
     - +3.9
   * - 63
     - east
     - ``out_data[16]``
     - ``u_pad_out_data[16]``
     - east 21
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 1960.0
     - out
     - I/O
     - +4.3
   * - 64
     - east
     - ``out_data[17]``
     - ``u_pad_out_data[17]``
     - east 22
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 2040.0
     - out
     - I/O
     - +4.7
   * - 65
     - east
     - ``IOVDD``
     - ``u_iovdd_e1``
     - east 23
     - ``sg13g2_IOPadIOVdd``
     - 2935.0, 2120.0
     - power
     - I/O
     - +5.2
   * - 66
     - east
     - ``IOVSS``
     - ``u_iovss_e1``
     - east 24
     - ``sg13g2_IOPadIOVss``
     - 2935.0, 2200.0
     - ground
     - I/O
     - +5.6
   * - 67
     - north
     - ``out_data[18]``
     - ``u_pad_out_data[18]``
     - east 25
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 2280.0
     - out
     - I/O
     - +6.0
   * - 68
     - north
     - ``out_data[19]``
     - ``u_pad_out_data[19]``
     - east 26
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 2360.0
     - out
     - I/O
     - +6.4
   * - 69
     - north
     - ``out_data[20]``
     - ``u_pad_out_data[20]``
     - east 27
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 2440.0
     - out
     - I/O
     - +6.8
   * - 70
     - north
     - ``out_data[21]``
     - ``u_pad_out_data[21]``
     - east 28
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 2520.0
     - out
     - I/O
     - +7.3
   * - 71
     - north
     - ``out_data[22]``
     - ``u_pad_out_data[22]``
     - east 29
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 2600.0
     - out
     - I/O
     - +7.7
   * - 72
     - north
     - ``out_data[23]``
     - ``u_pad_out_data[23]``
     - east 30
     - ``sg13g2_IOPadOut16mA``
     - 2935.0, 2680.0
     - out
     - I/O
     - +8.1
   * - 73
     - north
     - ``VSS``
     - ``u_vss_n1``
     - north 25
     - ``sg13g2_IOPadVss``
     - 2280.0, 2935.0
     - ground
     - core
     - +1.0
   * - 74
     - north
     - ``VDD``
     - ``u_vdd_n1``
     - north 23
     - ``sg13g2_IOPadVdd``
     - 2120.0, 2935.0
     - power
     - core
     - +0.8
   * - 75
     - north
     - ``IOVSS``
     - ``u_iovss_n0``
     - north 17
     - ``sg13g2_IOPadIOVss``
     - 1640.0, 2935.0
     - ground
     - I/O
     - -1.6
   * - 76
     - north
     - ``IOVDD``
     - ``u_iovdd_n0``
     - north 15
     - ``sg13g2_IOPadIOVdd``
     - 1480.0, 2935.0
     - power
     - I/O
     - -1.8
   * - 77
     - north
     - NC
     -
     -
     -
     -
     -
     -
     -
   * - 78
     - north
     - NC
     -
     -
     -
     -
     -
     -
     -
   * - 79
     - north
     - NC
     -
     -
     -
     -
     -
     -
     -
   * - 80
     - north
     - NC
     -
     -
     -
     -
     -
     -
     -
   * - 81
     - north
     - NC
     -
     -
     -
     -
     -
     -
     -
   * - 82
     - north
     - NC
     -
     -
     -
     -
     -
     -
     -
   * - 83
     - north
     - ``VSS``
     - ``u_vss_n0``
     - north 8
     - ``sg13g2_IOPadVss``
     - 920.0, 2935.0
     - ground
     - core
     - +1.2
   * - 84
     - north
     - ``VDD``
     - ``u_vdd_n0``
     - north 6
     - ``sg13g2_IOPadVdd``
     - 760.0, 2935.0
     - power
     - core
     - +1.0
   * - 85
     - north
     - ``VSS``
     - ``u_vss_w1``
     - west 28
     - ``sg13g2_IOPadVss``
     - 105.0, 2520.0
     - ground
     - core
     - -7.3
   * - 86
     - north
     - ``VDD``
     - ``u_vdd_w1``
     - west 26
     - ``sg13g2_IOPadVdd``
     - 105.0, 2360.0
     - power
     - core
     - -7.4
   * - 87
     - north
     - ``spi_miso``
     - ``u_pad_spi_miso``
     - west 24
     - ``sg13g2_IOPadOut16mA``
     - 105.0, 2200.0
     - out
     - I/O
     - -7.6
   * - 88
     - north
     - ``spi_mosi``
     - ``u_pad_spi_mosi``
     - west 23
     - ``sg13g2_IOPadIn``
     - 105.0, 2120.0
     - in
     - I/O
     - -7.2

Not checked
-----------

There is no package drawing yet, so the following are not checked:

* The length of every bond wire, and its loop height.
* The angle of each wire to its pad edge and to its lead. The offsets above
  assume a die centred in the package and lead tips spread evenly along each
  side.
* The clearance between neighbouring wires where pads of two die sides fan
  out onto one side of leads.
* Whether the exposed die pad is tied to ground.
