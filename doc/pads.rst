Pad and supply map
==================

The ring holds 80 pads, 20 on each side, in the order of the previous part so that its
boards carry over. Each side is listed from the corner named in its heading. Signal
inputs are ``sg13g2_IOPadIn`` and the host outputs ``sg13g2_IOPadOut30mA``. Core supply
pads (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``) are the only feeds of the core grid, five
of each with at least one of each per side. I/O supply pads (``sg13g2_IOPadIOVdd``,
``sg13g2_IOPadIOVss``) feed the pad ring alone.

========  ====================  ====================  ====================  ====================
Position  West (south to north) South (west to east)  East (south to north) North (west to east)
========  ====================  ====================  ====================  ====================
1         ``clk_adc``           ``adc_b_frame``       IOVSS                 IOVDD
2         ``adc_a_frame``       ``adc_b_data[0]``     ``host_evt_data[0]``  IOVSS
3         ``adc_a_data[0]``     ``adc_b_data[1]``     ``host_evt_data[1]``  IOVDD
4         ``adc_a_data[1]``     ``adc_b_data[2]``     ``host_evt_data[2]``  VDD
5         ``adc_a_data[2]``     ``adc_b_data[3]``     ``host_evt_data[3]``  IOVSS
6         ``adc_a_data[3]``     IOVDD                 VDD                   IOVDD
7         IOVDD                 ``adc_b_data[4]``     ``host_evt_data[4]``  VSS
8         VDD                   ``adc_b_data[5]``     ``host_evt_data[5]``  IOVSS
9         ``adc_a_data[4]``     ``adc_b_data[6]``     ``host_evt_data[6]``  IOVDD
10        ``adc_a_data[5]``     VDD                   ``host_evt_data[7]``  VDD
11        ``adc_a_data[6]``     VSS                   VSS                   IOVSS
12        ``adc_a_data[7]``     ``adc_b_data[7]``     ``host_evt_valid``    ``clk_core``
13        VSS                   ``adc_b_data[8]``     ``host_evt_ready``    ``rst_n``
14        IOVSS                 ``adc_b_data[9]``     ``clk_host``          ``sync``
15        ``adc_a_data[8]``     IOVSS                 ``host_cmd[0]``       ``test_mode``
16        ``adc_a_data[9]``     ``adc_b_data[10]``    ``host_cmd[1]``       ``scan_en``
17        ``adc_a_data[10]``    ``adc_b_data[11]``    ``host_cmd[2]``       VSS
18        ``adc_a_data[11]``    ``adc_b_data[12]``    ``host_cmd[3]``       IOVDD
19        ``adc_a_data[12]``    ``adc_b_data[13]``    ``host_cmd[4]``       IOVSS
20        ``adc_a_data[13]``    IOVDD                 IOVDD                 IOVSS
========  ====================  ====================  ====================  ====================

Counts per side:

=====  =======  ===  ===  ===========
Side   Signals  VDD  VSS  I/O supply
=====  =======  ===  ===  ===========
West   16       1    1    2
South  15       1    1    3
East   16       1    1    2
North  5        2    2    11
=====  =======  ===  ===  ===========

In test mode the scan chains enter on ``adc_a_data[3:0]`` and ``adc_b_data[3:0]`` and
leave on ``host_evt_data[7:0]``.
