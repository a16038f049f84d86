3 by 3 grid of the second freeze, R0, MX and MY, solver along band B (``grid``):

======  ================================  ========================================================================  ===========================  ===============  =======
Pool    Channels                          Units                                                                     After scan and repair (um2)  Placeable (um2)  Density
======  ================================  ========================================================================  ===========================  ===============  =======
west    W                                 ingest, controller port, coefficient store, top and resets                60,345                       187,502          32.2%
north   N                                 lanes 0-2 I write stages                                                  3,705                        99,845           3.7%
lanes   H1 V1.1 V1.2 V2.1 V2.2 V3.1 V3.2  lanes 0-2 less write stages                                               244,091                      653,053          37.4%
band B  B V1.3 V2.3 V3.3                  solver, core control, lane 3 less write stages, lanes 0-2 Q write stages  370,581                      776,226          47.7%
south   S                                 lane 3 and coefficient write stages                                       3,705                        94,065           3.9%
======  ================================  ========================================================================  ===========================  ===============  =======

=======  ==============  ===============  ======  ========================================
Channel  Size (um)       Placeable (um2)  Pool    Crossing / free tracks
=======  ==============  ===============  ======  ========================================
W        112.2 x 1721.8  187,502          west    W.1 69 / 293, W.2 126 / 293, W.3 0 / 293
N        2470.2 x 43.1   99,845           north   47 / 137 (34%)
H1       2470.2 x 135.6  321,571          lanes   137 / 431 (32%)
V1.1     144.9 x 416.5   56,524           lanes   47 / 378 (12%)
V1.2     144.9 x 416.5   56,524           lanes   107 / 378 (28%)
V2.1     144.9 x 416.5   56,524           lanes   47 / 378 (12%)
V2.2     144.9 x 416.5   56,524           lanes   95 / 378 (25%)
V3.1     131.1 x 416.5   52,692           lanes
V3.2     131.1 x 416.5   52,692           lanes
B        2470.2 x 252.6  610,485          band B  137 / 802 (17%)
V1.3     144.9 x 416.5   56,524           band B  94 / 378 (25%)
V2.3     144.9 x 416.5   56,524           band B  47 / 378 (12%)
V3.3     131.1 x 416.5   52,692           band B
S        2470.2 x 40.8   94,065           south   47 / 130 (36%)
=======  ==============  ===============  ======  ========================================

