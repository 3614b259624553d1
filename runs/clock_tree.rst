Clock tree figures
==================

Clock arrivals after the tree of route-1, from ``flow/clock_report.tcl``
with placement parasitics, one corner a session. "Port" rows give the data
port registers' arrivals less the mean of all registers of their clock. The
SRAM rows give the registers that take each read port's data, and after
"readers" their arrival less the SRAM clock pin's.

.. code-block:: text

   corner slow
   clock      group                          pins   min_ns  mean_ns   max_ns spread_ns
   clk_dsp    registers                      5158    2.452    2.718    3.031    0.578
   clk_dsp    port inputs from mean           569   -0.212    0.031    0.149    0.361
   clk_dsp    port outputs from mean           38    0.059    0.078    0.093    0.033
   clk_dsp    u_acc_bank0.u_macro/A_CLK        48    2.714    2.767    2.822    0.108  pin 2.833, readers -0.119 to -0.011
   clk_dsp    u_acc_bank1.u_macro/A_CLK        48    2.589    2.776    2.816    0.227  pin 2.835, readers -0.246 to -0.019
   clk_dsp    u_corr_bank0.u_macro/A_CLK       32    2.777    2.811    2.847    0.070  pin 2.993, readers -0.216 to -0.146
   clk_dsp    u_corr_bank1.u_macro/A_CLK       32    2.557    2.792    2.855    0.297  pin 2.993, readers -0.435 to -0.138
   clk_dsp    u_obs_bank0.u_macro/A_CLK        32    2.698    2.704    2.714    0.016  pin 2.823, readers -0.125 to -0.109
   clk_dsp    u_obs_bank0.u_macro/B_CLK         0    2.749
   clk_dsp    u_obs_bank1.u_macro/A_CLK        32    2.674    2.686    2.707    0.033  pin 2.854, readers -0.180 to -0.147
   clk_dsp    u_obs_bank1.u_macro/B_CLK         0    2.854
   clk_dsp    u_ref_bank0.u_macro/A_CLK        32    2.623    2.752    2.774    0.151  pin 2.823, readers -0.200 to -0.050
   clk_dsp    u_ref_bank0.u_macro/B_CLK         0    2.823
   clk_dsp    u_ref_bank1.u_macro/A_CLK        32    2.606    2.734    2.792    0.187  pin 2.969, readers -0.363 to -0.177
   clk_dsp    u_ref_bank1.u_macro/B_CLK         0    2.969
   clk_cfg    registers                        78    0.452    0.459    0.463    0.011
   clk_cfg    port inputs from mean            35   -0.007    0.000    0.004    0.011
   clk_cfg    port outputs from mean           33   -0.007   -0.001    0.004    0.011

   corner fast
   clock      group                          pins   min_ns  mean_ns   max_ns spread_ns
   clk_dsp    registers                      5158    1.155    1.380    1.628    0.473
   clk_dsp    port inputs from mean           569   -0.183    0.002    0.093    0.276
   clk_dsp    port outputs from mean           38    0.016    0.040    0.059    0.043
   clk_dsp    u_acc_bank0.u_macro/A_CLK        48    1.440    1.504    1.551    0.111  pin 1.412, readers +0.028 to +0.140
   clk_dsp    u_acc_bank1.u_macro/A_CLK        48    1.427    1.517    1.547    0.119  pin 1.414, readers +0.014 to +0.133
   clk_dsp    u_corr_bank0.u_macro/A_CLK       32    1.519    1.548    1.580    0.061  pin 1.481, readers +0.038 to +0.099
   clk_dsp    u_corr_bank1.u_macro/A_CLK       32    1.390    1.530    1.589    0.199  pin 1.481, readers -0.091 to +0.108
   clk_dsp    u_obs_bank0.u_macro/A_CLK        32    1.408    1.416    1.434    0.027  pin 1.429, readers -0.021 to +0.006
   clk_dsp    u_obs_bank0.u_macro/B_CLK         0    1.358
   clk_dsp    u_obs_bank1.u_macro/A_CLK        32    1.391    1.403    1.422    0.031  pin 1.430, readers -0.039 to -0.008
   clk_dsp    u_obs_bank1.u_macro/B_CLK         0    1.430
   clk_dsp    u_ref_bank0.u_macro/A_CLK        32    1.329    1.384    1.398    0.069  pin 1.429, readers -0.100 to -0.032
   clk_dsp    u_ref_bank0.u_macro/B_CLK         0    1.429
   clk_dsp    u_ref_bank1.u_macro/A_CLK        32    1.320    1.379    1.421    0.101  pin 1.465, readers -0.146 to -0.045
   clk_dsp    u_ref_bank1.u_macro/B_CLK         0    1.466
   clk_cfg    registers                        78    0.196    0.202    0.205    0.009
   clk_cfg    port inputs from mean            35   -0.006   -0.000    0.002    0.008
   clk_cfg    port outputs from mean           33   -0.006   -0.000    0.003    0.009

Clean-3, after routing
----------------------

The same report on clean-3's final database before the ECO, with the flow's
extraction (identical in clean-2). The SRAM clock pins now arrive ahead of
their read registers ("readers" positive), after the tree edits of
``flow/clock_tree_edits.tcl`` (``clean_runs.rst``).

.. code-block:: text

   corner slow
   clock      group                          pins   min_ns  mean_ns   max_ns spread_ns
   clk_dsp    registers                      5158    2.426    2.630    2.921    0.495
   clk_dsp    port inputs from mean           569    0.040    0.069    0.290    0.251
   clk_dsp    port outputs from mean           38    0.063    0.078    0.239    0.176
   clk_dsp    u_acc_bank0.u_macro/A_CLK        48    2.496    2.531    2.573    0.077  pin 2.121, readers +0.374 to +0.452
   clk_dsp    u_acc_bank1.u_macro/A_CLK        48    2.504    2.536    2.567    0.063  pin 2.121, readers +0.383 to +0.446
   clk_dsp    u_corr_bank0.u_macro/A_CLK       32    2.517    2.530    2.555    0.039  pin 2.234, readers +0.283 to +0.321
   clk_dsp    u_corr_bank1.u_macro/A_CLK       32    2.511    2.526    2.552    0.041  pin 2.234, readers +0.277 to +0.318
   clk_dsp    u_obs_bank0.u_macro/A_CLK        32    2.517    2.529    2.534    0.018  pin 2.084, readers +0.433 to +0.451
   clk_dsp    u_obs_bank0.u_macro/B_CLK         0    2.177
   clk_dsp    u_obs_bank1.u_macro/A_CLK        32    2.522    2.534    2.545    0.023  pin 2.128, readers +0.394 to +0.417
   clk_dsp    u_obs_bank1.u_macro/B_CLK         0    2.128
   clk_dsp    u_ref_bank0.u_macro/A_CLK        32    2.630    2.651    2.665    0.035  pin 2.084, readers +0.546 to +0.581
   clk_dsp    u_ref_bank0.u_macro/B_CLK         0    2.084
   clk_dsp    u_ref_bank1.u_macro/A_CLK        32    2.514    2.653    2.696    0.182  pin 2.182, readers +0.331 to +0.513
   clk_dsp    u_ref_bank1.u_macro/B_CLK         0    2.182
   clk_cfg    registers                        78    0.450    0.454    0.461    0.010
   clk_cfg    port inputs from mean            35   -0.004    0.001    0.006    0.010
   clk_cfg    port outputs from mean           33   -0.004   -0.002    0.003    0.007

   corner fast
   clock      group                          pins   min_ns  mean_ns   max_ns spread_ns
   clk_dsp    registers                      5158    1.132    1.218    1.346    0.214
   clk_dsp    port inputs from mean           569   -0.031    0.027    0.108    0.139
   clk_dsp    port outputs from mean           38    0.023    0.033    0.108    0.084
   clk_dsp    u_acc_bank0.u_macro/A_CLK        48    1.183    1.229    1.269    0.085  pin 0.989, readers +0.194 to +0.280
   clk_dsp    u_acc_bank1.u_macro/A_CLK        48    1.189    1.232    1.265    0.076  pin 0.989, readers +0.199 to +0.275
   clk_dsp    u_corr_bank0.u_macro/A_CLK       32    1.220    1.229    1.250    0.030  pin 1.049, readers +0.171 to +0.201
   clk_dsp    u_corr_bank1.u_macro/A_CLK       32    1.217    1.227    1.240    0.023  pin 1.049, readers +0.167 to +0.191
   clk_dsp    u_obs_bank0.u_macro/A_CLK        32    1.183    1.189    1.200    0.017  pin 0.979, readers +0.204 to +0.221
   clk_dsp    u_obs_bank0.u_macro/B_CLK         0    1.004
   clk_dsp    u_obs_bank1.u_macro/A_CLK        32    1.194    1.200    1.208    0.015  pin 0.995, readers +0.198 to +0.213
   clk_dsp    u_obs_bank1.u_macro/B_CLK         0    0.995
   clk_dsp    u_ref_bank0.u_macro/A_CLK        32    1.219    1.228    1.235    0.016  pin 0.980, readers +0.239 to +0.255
   clk_dsp    u_ref_bank0.u_macro/B_CLK         0    0.980
   clk_dsp    u_ref_bank1.u_macro/A_CLK        32    1.173    1.238    1.272    0.100  pin 1.017, readers +0.156 to +0.255
   clk_dsp    u_ref_bank1.u_macro/B_CLK         0    1.017
   clk_cfg    registers                        78    0.198    0.202    0.207    0.009
   clk_cfg    port inputs from mean            35   -0.003    0.001    0.005    0.009
   clk_cfg    port outputs from mean           33   -0.004   -0.001    0.002    0.005

Clean-7
-------

Clean-7 built its tree with the fitted RC of ``flow/set_rc.tcl``, and the
far-register edit no longer took dummy loads for clock buffers. After routing
the ``clk_dsp`` registers see 2.583 ns of insertion delay with a spread of
0.360 ns (flow's extraction, slow), against clean-3's 2.630 and 0.495 ns. At
sign-off the latency is 2.518 ns and the skew 0.340 ns (clean-3: 2.566 and
0.468 ns). ``timing_clean7.txt`` holds the clock report, and the plan
describes the tree and the cause of the spread that remains (Plan, section
Clock tree).
