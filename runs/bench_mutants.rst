Mutant check of the testbench
=============================

The first mutant run (``make mutants``) judged no mutant. With no mutant on, every run stopped at
its first APB read on the RTL as the mutant flow reads it (flattened by Yosys), while all nine runs
passed on the RTL itself::

    ERROR mutants  with no mutant on, run test=workload of dentil_tb does not pass on the RTL as
                   Yosys reads it: APB: no pready within 4000 cycles, address 0x000 at 80274000

A probe on the flattened netlist showed the APB block's ``access`` term at 0 while ``apb_psel``
and ``apb_penable`` were both 1. The simulator never re-evaluates combinational logic whose only
inputs are written by class methods: the bench's runs are class methods, and they called the APB
task that drives the pins. In the RTL that term has a single reader and is folded into its clocked
block, so the fault stayed hidden. A 35-line case shows the same with one ``assign`` of two readers.
Every design input is now driven by a process of its own module (APB master, stream source, the
reset and test-mode pins), and the checks are unchanged.

The second run passed its bars with six survivors. Five got better tests (a west link select probe
in every context, column 5 in service under stalls with its words written in reverse order,
``LOAD_ADDRESS`` read back after reads with other bus data, an APB access in test mode), and the
third run gave:

=====================  ===========  ===========  ===========
bar                    run 1        run 2        run 3
=====================  ===========  ===========  ===========
all (26 of 30)         not judged   28 of 30     30 of 30
control (14 of 20)     not judged   16 of 20     19 of 20
=====================  ===========  ===========  ===========

The survivor holds ``column_active`` at 1 for column 3, which changes power only. Not checked:
coverage, which joins CI at RTL freeze.
