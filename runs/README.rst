Runs
====

Each row is one run of the flow, from the commit named, as far as the stage given.
Slack is in ps at the SS corner (0.63 V, 100 C) in the functional mode, and area is the
standard-cell area in um2 (the register files add 6,997 um2 at 96 trackers and 8,098 um2
at 128). Until layout, clocks are ideal, wires have no load, and high-fanout nets are
buffered for slew and capacitance only, so a synthesis row ranks paths but does not
predict the placed design. Overflow and DRC counts belong to routing and stay empty
before it. The record of each run that decided something is the file named in the
last column. A sign-off row gives the sign-off command's figures of a whole run, and a
partial row those of runs of the same command that each made only some of its checks.

==========  ========  =============  ========  =======  ========  ==========  ========  ====  ========  ===================================
Commit      Trackers  Stage reached  Cells     WNS      TNS       Hold WNS    Overflow  DRC   Area      Record
==========  ========  =============  ========  =======  ========  ==========  ========  ====  ========  ===================================
b478588     128       synthesis      89,620    -654.9   -1.07e6   -20.9                       13,186    2026-12-20-first-synthesis.rst
7c9d1eb     96        synthesis      77,510    -505.2   -5.25e5   -20.9                       11,294    2026-12-20-first-synthesis.rst
d55fd02     96        synthesis      78,271    -15.7    -338.7    -20.9                       11,700    2026-12-20-first-synthesis.rst
2abfb2d     96        routing        94,545    +32.4    0         +19.4       0         0     14,188    2026-12-20-first-route.rst
6818f54     96        routing        107,836   -0.6     -1.1      +16.6       0         0     15,581    2026-12-20-first-route.rst
112310d     96        routing        103,318   -18.9    -49.6     +19.4       0         0     15,238    2026-12-20-shift-hold.rst
87da326     96        routing        108,747   +38.2    0         +24.1       0         0     15,705    2026-12-20-shift-hold.rst
de392fc     96        routing        105,311   +45.4    0         +31.5       0         0     15,461    2026-12-20-shift-hold.rst
de392fc     96        sign-off       105,311   met      0         met         0         0     15,461    2026-12-20-first-signoff.rst
0591087     96        routing        104,250   +35.2    0         +29.7       0         0               2026-12-20-power-grid.rst
52ed130     96        routing        107,283   +34.2    0         +33.3       0         0     15,526    2026-12-20-power-grid.rst
52ed130     96        sign-off       107,283   +39.5    0         +34.6       0         0     15,526    2026-12-20-second-signoff.rst
f898aa0     96        routing        104,928   -7.1     -7.1      +24.5       0         0     15,382    2026-12-20-closure-flow.rst
trial       96        routing        106,443   +0.2     0         +23.7       0         0     15,472    2026-12-20-closure-flow.rst
7386d3b     96        routing        107,943   +35.5    0         +34.5       0         0     15,611    2026-12-20-closure-flow.rst
7386d3b     96        sign-off       107,943   met      0         met         0         0     15,611    2026-12-20-third-signoff.rst
50a1840     96        routing        107,943   +35.1    0         +34.5       0         0     15,611    2026-12-20-closure-flow.rst
50a1840     96        sign-off       107,943   +44.4    0         +33.1       0         0     15,552    2026-12-20-fourth-signoff.rst
fb3b0b2     96        ECO            110,046   -872.3   -1.53e4   +34.8       0         0     15,784    2026-12-20-first-eco.rst
b36deb0     96        routing        107,945   +35.1    0         +34.5       0         0     15,611    2026-12-20-fourth-signoff.rst
acc5673     96        routing        106,790   +52.4    0         +25.1       0         0     15,512    2026-12-20-fourth-signoff.rst
aa730b2     96        routing        106,482   +18.9    0         +32.5       0         0     15,492    2026-12-20-fourth-signoff.rst
89c964e     96        routing        107,945   +35.1    0         +34.5       0         0     15,611    2026-12-20-fourth-signoff.rst
4834d16     96        routing        106,482   +18.9    0         +32.5       0         0     15,435    2026-12-21-fifth-signoff.rst
4834d16     96        sign-off       106,482   +36.7    0         +33.0       0         0     15,435    2026-12-21-fifth-signoff.rst
b3e0665     96        routing        106,174   +47.6    0         +32.1       0         0     15,423    2026-12-21-fifth-signoff.rst
6aeaeb5     96        sign-off       106,174   +63.9    0         +33.4       0         0     15,423    2026-12-21-sixth-signoff.rst
d0c8cfa     96        ECO patch      371                                                          2026-12-21-eco-cuts.rst
c6433c4     96        ECO            106,326   -753.7   -8.43e5  +32.1       0         0               2026-12-21-eco-cuts.rst
trial       96        ECO            106,326   -353.0             +32.1                                 2026-12-21-eco-timing.rst
trial       96        ECO            106,341   -230.5   -1.81e5   +32.1                                 2026-12-21-eco-timing.rst
trial       96        ECO            106,357   -83.3    -1.56e4   +32.2                                 2026-12-21-eco-timing.rst
trial       96        ECO            106,359   -46.4    -3.44e3   +32.2                                 2026-12-21-eco-timing.rst
trial       96        ECO            106,481   +12.0    0         +31.9                                 2026-12-21-eco-timing.rst
trial       96        ECO            106,353   -162.3   -7.17e4   +32.0                                 2026-12-21-eco-timing.rst
trial       96        ECO            106,353   -65.8    -6.12e3   +31.9                                 2026-12-21-eco-timing.rst
trial       96        ECO            106,352   -24.8    -317      +32.2                                 2026-12-21-eco-timing.rst
trial       96        ECO            106,358   -74.1    -7.14e3   +32.2                                 2026-12-21-eco-timing.rst
trial       96        ECO            106,374   -15.5    -134      +32.2                                 2026-12-21-eco-timing.rst
trial       96        ECO            106,352   -24.0    -244      +32.2                                 2026-12-21-eco-timing.rst
trial       96        ECO            106,374   -16.0    -95       +32.2                                 2026-12-21-eco-timing.rst
trial       96        ECO            106,374   -15.6    -89       +32.2                                 2026-12-21-eco-timing.rst
trial       96        ECO            106,374   -9.9     -32       +32.2                                 2026-12-21-eco-timing.rst
trial       96        ECO            106,374   -4.2     -14       +32.2                                 2026-12-21-eco-timing.rst
trial       96        ECO            106,374   -1.3     -1.5      +32.2                                 2026-12-21-eco-timing.rst
c2b3199     96        ECO            106,374   +8.6     0         +32.2                 0               2026-12-21-eco-timing.rst
9f7a51a     96        routing        114,551   +26.1    0         +33.8                                 2026-12-22-seventh-signoff.rst
0ee89de     96        routing        113,927   -0.9     -0.9      +36.0                 0               2026-12-22-seventh-signoff.rst
trial       96        routing                  -1.7     -1.7      +36.0                                 2026-12-22-seventh-signoff.rst
7be72bc     96        sign-off       113,927   +8.1     0         +35.2                 0     16,102    2026-12-22-seventh-signoff.rst
7be72bc     96        ECO            114,147   -72.8    -8.31e3   +35.2                 0               2026-12-22-seventh-signoff.rst
6d2b29e     96        routing        111,766   +51.2    0         +37.1       0         0               2026-12-23-eighth-signoff.rst
884b4d2     96        routing        113,353   +78.0    0         +37.6       0         0               2026-12-23-eighth-signoff.rst
6a2a2aa     96        ECO            111,971   -10.3    -13.0     +37.1                                 2026-12-23-eighth-signoff.rst
6a2a2aa     96        ECO            113,563   -40.0    -4.20e3   +30.7                                 2026-12-23-eighth-signoff.rst
trial       96        ECO            113,561   -43.7    -4.64e3   +31.0                                 2026-12-23-eighth-signoff.rst
trial       96        ECO            113,563   -27.4    -1.65e3   +30.6                                 2026-12-23-eighth-signoff.rst
trial       96        ECO            113,563   +2.7     0         +30.7                                 2026-12-23-eighth-signoff.rst
aed7ccd     96        ECO            113,563   -2.3     -2.3      +30.7                 0               2026-12-23-eighth-signoff.rst
2bd73f9     96        sign-off       113,353   +87.2    0         +36.6                 0     16,084    2026-12-23-eighth-signoff.rst
ad03ba6     96        partial        113,563   +15.9    0         +29.3                 0     16,111    2026-12-23-eighth-signoff.rst
2bd73f9     96        sign-off       113,563   +15.9    0         +29.3                 0     16,111    2026-12-23-eighth-signoff.rst
91ad9b3     96        routing        107,747   +58.4    0         +35.3       0         0               2026-12-23-ninth-signoff.rst
91ad9b3     96        ECO            107,951   +8.3     0         +34.8                 0               2026-12-23-ninth-signoff.rst
c35ce92     96        sign-off       107,747   +68.0    0         +34.7                 0     15,680    2026-12-23-ninth-signoff.rst
c35ce92     96        sign-off       107,951   +24.9    0         +34.2                 0     15,706    2026-12-23-ninth-signoff.rst
==========  ========  =============  ========  =======  ========  ==========  ========  ====  ========  ===================================
