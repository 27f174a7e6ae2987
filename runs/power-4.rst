Power of release 1.1, run r12
=============================

Release 1.1's sign-off (run r12's sixth ECO round, ``runs/full-10.rst``; ``signoff run ... -D variant=eco5 --record``) judged power at TT on the workload, with its extracted parasitics and the activity of the workload run on the final netlist. The tables below were written by ``make power-table POWER_RUN="run r12, sixth ECO round (eco5)"`` (``scripts/power_table.py``) from that run's ``power/instances.tsv``, with the clock shares of ``make clock-activity``, and are copied here as the script printed them:: Release 1.0's figures, 72.96 mW in all (run c3), are in ``runs/power-1.rst``.

    Power by kind (run r12, sixth ECO round (eco5))
    
    | Kind | mW |
    | --- | --- |
    | clock network | 5.53 |
    | sequential | 12.73 |
    | combinational | 11.67 |
    | macros | 13.98 |
    | leakage, counted within those | 1.31 |
    | total | 43.91 |
    
    Power by group (run r12, sixth ECO round (eco5))
    
    | Group | Cells | Flops | Clock gates | Cells' mW | Macro mW | Flops' clock runs | Macro clock runs |
    | --- | --- | --- | --- | --- | --- | --- | --- |
    | register file | 5221 | 1280 | 0 | 1.69 |  | 100.0% |  |
    | weight buffer W0 | 1123 | 267 | 3 | 0.26 | 0.72 | 17.3% | 20.6% |
    | weight buffer W1 | 814 | 267 | 3 | 0.22 | 0.73 | 17.3% | 20.6% |
    | weight buffer W2 | 894 | 267 | 3 | 0.30 | 0.73 | 17.3% | 20.6% |
    | reference buffer R0 | 483 | 267 | 3 | 0.13 | 0.66 | 16.2% | 18.6% |
    | reference buffer R1 | 471 | 267 | 3 | 0.12 | 0.66 | 16.2% | 18.6% |
    | bin buffer B0 | 448 | 138 | 3 | 0.06 | 0.48 | 10.8% | 12.4% |
    | bin buffer B1 | 677 | 138 | 3 | 0.11 | 0.48 | 10.8% | 12.4% |
    | GRU memory G | 1871 | 523 | 3 | 0.24 | 0.51 | 12.5% | 12.2% |
    | stream input | 1597 | 413 | 0 | 0.76 |  | 100.0% |  |
    | stream output | 3231 | 351 | 0 | 0.71 |  | 100.0% |  |
    | GRU and its lanes | 57619 | 5239 | 1 | 9.36 |  | 46.7% |  |
    | complex lanes | 19391 | 1301 | 1 | 6.21 |  | 54.7% |  |
    | feature unit | 8633 | 1376 | 1 | 0.78 |  | 26.4% |  |
    | reciprocal | 1616 | 183 | 0 | 0.32 |  | 100.0% |  |
    | step | 4026 | 440 | 0 | 0.90 |  | 100.0% |  |
    | scaler | 1380 | 174 | 0 | 0.35 |  | 100.0% |  |
    | sequencer | 302 | 67 | 0 | 0.11 |  | 100.0% |  |
    | configuration | 2077 | 364 | 0 | 0.50 |  | 100.0% |  |
    | clock tree buffers | 828 | 0 | 0 | 5.51 |  |  |  |
    | hold buffers | 5144 | 0 | 0 | 0.27 |  |  |  |
    | the rest | 1404 | 823 | 0 | 1.02 |  | 100.0% |  |
    
    sum of instances 34.91 mW against sign-off's total 43.91 mW; the difference, 9.00 mW, is the macros' stated power, which no instance carries
