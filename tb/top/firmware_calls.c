#include <stdint.h>
#include <string.h>

#include "jolof.h"
#include "jolof_regs.h"

/* no library code is positive */
#define FIRMWARE_UNKNOWN_CALL 1000

/*
 * Built into one shared object with the library, so the bench can load a copy
 * of the library with a planted fault without building the simulator again.
 */

static jd_device device;

void firmware_open(jd_transaction_fn transaction, jd_sleep_fn sleep, void *context)
{
    jd_init(&device, transaction, sleep, context);
}

const char *firmware_result_name(int code)
{
    switch (code) {
    case JD_OK:           return "JD_OK";
    case JD_E_RANGE:      return "JD_E_RANGE";
    case JD_E_ADDRESS:    return "JD_E_ADDRESS";
    case JD_E_TIMEOUT:    return "JD_E_TIMEOUT";
    case JD_E_IN_RESET:   return "JD_E_IN_RESET";
    case JD_E_COMMAND:    return "JD_E_COMMAND";
    case JD_E_STATUS:     return "JD_E_STATUS";
    case JD_E_TRANSPORT:  return "JD_E_TRANSPORT";
    case JD_E_ID:         return "JD_E_ID";
    case JD_E_ARGUMENT:   return "JD_E_ARGUMENT";
    case JD_E_BUSY:       return "JD_E_BUSY";
    case FIRMWARE_UNKNOWN_CALL: return "unknown call";
    default:              return "unknown";
    }
}

static void put_range(int64_t *values, const jd_range *range)
{
    values[0] = range->offset;
    values[1] = range->length;
    values[2] = range->from_layer3;
}

static jd_range make_range(const int32_t *arguments)
{
    jd_range range;
    range.offset = (uint16_t)arguments[0];
    range.length = (uint16_t)arguments[1];
    range.from_layer3 = arguments[2];
    return range;
}

/* one library call by name, with its outputs in values */
int firmware_call(const char *name, const int32_t *arguments, int64_t *values)
{
    const unsigned first = (unsigned)arguments[0];
    const unsigned second = (unsigned)arguments[1];
    uint32_t word = 0;
    uint64_t count = 0;
    uint16_t half = 0;
    jd_range range_a;
    jd_range range_b;
    int result;

    memset(&range_a, 0, sizeof range_a);
    memset(&range_b, 0, sizeof range_b);

    /* header constants, to compare with the design's package */
    if (strcmp(name, "constants") == 0) {
        values[0] = (int64_t)JD_ID_VALUE;
        values[1] = JD_LANE_EVENTS;
        values[2] = JD_PORT_EVENTS;
        values[3] = JD_TABLE_EVENTS;
        values[4] = JD_PORT_COUNTER_BASE;
        values[5] = JD_TABLE_COUNTER_BASE;
        values[6] = JD_PHY_WAIT_US;
        return JD_OK;
    }

    if (strcmp(name, "bring_up") == 0)
        return jd_bring_up(&device);
    if (strcmp(name, "check_id") == 0) {
        result = jd_check_id(&device, &word);
        values[0] = word;
        return result;
    }
    if (strcmp(name, "core_reset") == 0)
        return jd_core_reset(&device);
    if (strcmp(name, "clear_table") == 0)
        return jd_clear_table(&device);

    /* registers */
    if (strcmp(name, "read") == 0) {
        result = jd_read(&device, (uint16_t)first, &word);
        values[0] = word;
        return result;
    }
    if (strcmp(name, "write") == 0)
        return jd_write(&device, (uint16_t)first, (uint32_t)arguments[1]);

    /* counters */
    if (strcmp(name, "read_counter") == 0) {
        result = jd_read_counter(&device, first, &count);
        values[0] = (int64_t)count;
        return result;
    }
    if (strcmp(name, "lane_counter") == 0) {
        result = jd_lane_counter(&device, first, second, &count);
        values[0] = (int64_t)count;
        return result;
    }
    if (strcmp(name, "port_counter") == 0) {
        result = jd_port_counter(&device, first, second, &count);
        values[0] = (int64_t)count;
        return result;
    }
    if (strcmp(name, "table_counter") == 0) {
        result = jd_table_counter(&device, first, &count);
        values[0] = (int64_t)count;
        return result;
    }

    /* configuration */
    if (strcmp(name, "set_window") == 0)
        return jd_set_window(&device, (uint32_t)arguments[0]);
    if (strcmp(name, "set_max_frame") == 0)
        return jd_set_max_frame(&device, (uint32_t)arguments[0]);
    if (strcmp(name, "set_mask") == 0)
        return jd_set_mask(&device, first, (uint32_t)arguments[1]);
    if (strcmp(name, "set_egress") == 0)
        return jd_set_egress(&device, first, (uint32_t)arguments[1]);
    if (strcmp(name, "set_lane_enable") == 0)
        return jd_set_lane_enable(&device, (uint32_t)arguments[0]);
    if (strcmp(name, "lane_reset") == 0)
        return jd_lane_reset(&device, (uint32_t)arguments[0], arguments[1]);
    if (strcmp(name, "set_link_source") == 0)
        return jd_set_link_source(&device, first, second);

    /* byte ranges */
    if (strcmp(name, "stage_ranges") == 0) {
        range_a = make_range(arguments + 1);
        range_b = make_range(arguments + 4);
        return jd_stage_ranges(&device, first, &range_a, &range_b);
    }
    if (strcmp(name, "apply_ranges") == 0)
        return jd_apply_ranges(&device, (uint32_t)arguments[0]);
    if (strcmp(name, "read_applied") == 0) {
        result = jd_read_applied(&device, first, &range_a, &range_b);
        put_range(values, &range_a);
        put_range(values + 3, &range_b);
        return result;
    }

    /* mdio */
    if (strcmp(name, "mdio_read") == 0) {
        result = jd_mdio_read(&device, first, second, &half);
        values[0] = half;
        return result;
    }
    if (strcmp(name, "mdio_write") == 0)
        return jd_mdio_write(&device, first, second, (uint16_t)arguments[2]);

    return FIRMWARE_UNKNOWN_CALL;
}
