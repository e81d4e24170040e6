First synthesis and the lag count
=================================

The partition was synthesized with OpenROAD-flow-scripts on IHP SG13G2 (slow corner Liberty, ABC area script) for each legal ``CORR_LAGS_X``, from copies of the RTL at commit 7a55cbd with only the parameter changed (``make cell-counts``).

=============  =============  ===================  ==============
CORR_LAGS_X    Cells          Cells less buffers   Flip-flops
=============  =============  ===================  ==============
3              37,302         30,013               6,708
5              41,214         33,217               7,222
7              44,874         36,252               7,736
=============  =============  ===================  ==============

The synthesis report's own line for 5 lags reads ``41214 1.11E+06 cells``. The top's own logic came to 41,014 cells (32,759 less buffers), of which the tracking loop is about 23,500.

Every setting is far above the planned 18,000 cells, and 3 lags is the nearest. At 3 lags, however, the correlator has a single interior cross-scan lag, so a tap qualifies only while the scene lies within half a pixel of the rounded offset. The reference model run on the drift case at 3 lags shows the loop losing lock for good at the first half-pixel crossing (tap 0, lines 5 to 35, offsets in pixels):

=====  ===========  ==========  ==========  ==========
Line   Qualified    Offset x    Scene x     Scene y
=====  ===========  ==========  ==========  ==========
5      all taps     0.152       0.323       0.341
11     all taps     0.344       0.470       0.542
17     none         0.344       0.600       0.709
23     none         0.344       0.792       0.878
35     none         0.344       1.047       1.271
=====  ===========  ==========  ==========  ==========

The loop then never updates again, so the records drift off the clusters. Choosing 3 lags to approach the cell estimate would cut the function that design review finding R1 protects, which the statement of work rules out. ``CORR_LAGS_X`` therefore stays at 5 (25 lags, the planned value and inside the accepted 15 to 35), and the planned sizes are corrected in the specification's Floorplan and sizes section. At 5 lags the drift case follows 9.9 pixels of drift, twice the lag span.

Not repeated: the counts were taken before the later RTL changes (automatic functions, separate loop variables, the tracking loop's pipelining), and have not been taken again at 3 and 7 lags.
