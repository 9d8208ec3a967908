#include <stdio.h>
#include <stdlib.h>

#ifdef TB_EXIT_VPI
#include <vpi_user.h>

static PLI_INT32 tb_exit_call(PLI_BYTE8 *data)
{
    (void)data;
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    vpiHandle args = vpi_iterate(vpiArgument, call);
    s_vpi_value value;
    value.format = vpiIntVal;
    vpi_get_value(vpi_scan(args), &value);
    vpi_free_object(args);
    fflush(stdout);
    exit(value.value.integer);
    return 0;
}

static void tb_exit_register(void)
{
    s_vpi_systf_data task = {vpiSysTask, 0, "$tb_exit", tb_exit_call, NULL, NULL, NULL};
    vpi_register_systf(&task);
}

void (*vlog_startup_routines[])(void) = {tb_exit_register, NULL};
#else
#ifdef __cplusplus
extern "C"
#endif
void tb_exit(int code)
{
    fflush(stdout);
    exit(code);
}
#endif
