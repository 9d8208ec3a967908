#include <cstdio>
#include <cstdlib>

#include "verilated.h"
#include "verilated_cov.h"

// The testbench ends through tb_exit, which leaves before the generated main
// can write the coverage file, so write it here first.
extern "C" void tb_exit(int code)
{
    fflush(stdout);
    Verilated::threadContextp()->coveragep()->write();
    exit(code);
}
