#include "jolof.h"
#include "jolof_regs.h"

#define DUMMY_BYTES  (JD_QSPI_DUMMY / 2u)
#define LANE_ALL     ((1u << JD_NUM_TAPS) - 1u)
#define PORT_ALL     ((1u << JD_NUM_PORTS) - 1u)
#define MASK_ALL     ((1u << JD_MASK_BITS) - 1u)
#define BLANK_LIMIT  (JD_BLANK_OFFSET_MASK >> JD_BLANK_OFFSET_SHIFT)
#define HELD_FIELDS  (JD_RESET_LANE_MASK | JD_RESET_TX_MASK)
#define MDIO_LIMIT   31u

/* Written to SCRATCH before a core reset. The reset returns SCRATCH to 0, which
   tells a reset that was done from one that was not after ST_TIMEOUT. */
#define RESET_MARKER 0x52535421u

void jd_init(jd_device *device, jd_transaction_fn transaction, jd_sleep_fn sleep, void *context)
{
    if (device == NULL)
        return;
    device->transaction = transaction;
    device->sleep = sleep;
    device->context = context;
}

static int usable(const jd_device *device)
{
    return device != NULL && device->transaction != NULL;
}

static void pause(jd_device *device, uint32_t microseconds)
{
    if (device->sleep != NULL)
        device->sleep(device->context, microseconds);
}

static int status_result(uint8_t status)
{
    switch (status) {
    case JD_ST_OK:
        return JD_OK;
    case JD_ST_IN_RESET:
        return JD_E_IN_RESET;
    case JD_ST_TIMEOUT:
        return JD_E_TIMEOUT;
    case JD_ST_RANGE:
        return JD_E_RANGE;
    case JD_ST_COMMAND:
        return JD_E_COMMAND;
    case JD_ST_ADDRESS:
        return JD_E_ADDRESS;
    default:
        return JD_E_STATUS;
    }
}

static int retryable(int result)
{
    return result == JD_E_IN_RESET || result == JD_E_TIMEOUT;
}

/* single transactions */

static int read_once(jd_device *device, uint16_t address, uint32_t *value)
{
    uint8_t out[3];
    uint8_t in[5] = {0, 0, 0, 0, 0};
    int result;

    out[0] = JD_QSPI_CMD_READ;
    out[1] = (uint8_t)(address >> 8);
    out[2] = (uint8_t)(address & 0xFFu);
    if (device->transaction(device->context, out, sizeof out, DUMMY_BYTES, in, sizeof in) != 0)
        return JD_E_TRANSPORT;

    result = status_result(in[0]);
    *value = result == JD_OK
        ? (uint32_t)in[1] << 24 | (uint32_t)in[2] << 16 | (uint32_t)in[3] << 8 | in[4]
        : 0;
    return result;
}

static int write_once(jd_device *device, uint16_t address, uint32_t value)
{
    uint8_t out[7];
    uint8_t in[1] = {0};

    out[0] = JD_QSPI_CMD_WRITE;
    out[1] = (uint8_t)(address >> 8);
    out[2] = (uint8_t)(address & 0xFFu);
    out[3] = (uint8_t)(value >> 24);
    out[4] = (uint8_t)(value >> 16);
    out[5] = (uint8_t)(value >> 8);
    out[6] = (uint8_t)value;
    if (device->transaction(device->context, out, sizeof out, DUMMY_BYTES, in, sizeof in) != 0)
        return JD_E_TRANSPORT;
    return status_result(in[0]);
}

/* register access with the retry rule */

int jd_read(jd_device *device, uint16_t address, uint32_t *value)
{
    uint32_t data = 0;
    unsigned attempt;
    int result = JD_E_TIMEOUT;

    if (!usable(device) || value == NULL)
        return JD_E_ARGUMENT;

    for (attempt = 0; attempt < JD_RETRY_LIMIT; attempt++) {
        if (attempt > 0)
            pause(device, JD_RETRY_SLEEP_US);
        result = read_once(device, address, &data);
        if (!retryable(result))
            break;
    }
    *value = data;
    return result;
}

static int side_effects(uint16_t address)
{
    return address == JD_REG_RESET || address == JD_REG_EVENTS || address == JD_REG_MDIO_CMD;
}

int jd_write(jd_device *device, uint16_t address, uint32_t value)
{
    unsigned attempt;
    int result = JD_E_TIMEOUT;

    if (!usable(device))
        return JD_E_ARGUMENT;

    for (attempt = 0; attempt < JD_RETRY_LIMIT; attempt++) {
        if (attempt > 0)
            pause(device, JD_RETRY_SLEEP_US);
        result = write_once(device, address, value);
        if (result == JD_E_TIMEOUT && side_effects(address))
            break;
        if (!retryable(result))
            break;
    }
    return result;
}

/* A write to RESET or MDIO_CMD that timed out is repeated only when reading the
   register back shows that it was not done. */
static int write_confirmed(jd_device *device, uint16_t address, uint32_t value, uint32_t mask)
{
    uint32_t readback;
    unsigned attempt;
    int result = JD_E_TIMEOUT;

    for (attempt = 0; attempt < JD_RETRY_LIMIT; attempt++) {
        result = jd_write(device, address, value);
        if (result != JD_E_TIMEOUT)
            return result;

        result = jd_read(device, address, &readback);
        if (result != JD_OK)
            return result;
        if ((readback & mask) == (value & mask))
            return JD_OK;
        pause(device, JD_RETRY_SLEEP_US);
    }
    return JD_E_TIMEOUT;
}

int jd_check_id(jd_device *device, uint32_t *id)
{
    uint32_t value = 0;
    int result = jd_read(device, JD_REG_ID, &value);

    if (id != NULL)
        *id = value;
    if (result != JD_OK)
        return result;
    return value == JD_ID_VALUE ? JD_OK : JD_E_ID;
}

/* counters */

int jd_read_counter(jd_device *device, unsigned index, uint64_t *value)
{
    uint32_t low = 0;
    uint32_t high = 0;
    unsigned attempt;
    int result = JD_E_TIMEOUT;

    if (!usable(device) || value == NULL || index >= JD_NUM_COUNTERS)
        return JD_E_ARGUMENT;

    /* A retry starts again from the low word, because a core reset between the two
       reads clears the snapshot that the high word comes from. */
    for (attempt = 0; attempt < JD_RETRY_LIMIT; attempt++) {
        if (attempt > 0)
            pause(device, JD_RETRY_SLEEP_US);
        result = read_once(device, (uint16_t)JD_COUNTER_ADDRESS(index, JD_COUNTER_LOW_OFFSET), &low);
        if (result == JD_OK)
            result = read_once(device, (uint16_t)JD_COUNTER_ADDRESS(index, JD_COUNTER_HIGH_OFFSET), &high);
        if (!retryable(result))
            break;
    }

    if (result != JD_OK)
        return result;
    *value = (uint64_t)(high & JD_COUNTER_HIGH_VALUE_MASK) << 32 | low;
    return JD_OK;
}

int jd_lane_counter(jd_device *device, unsigned lane, unsigned event, uint64_t *value)
{
    if (lane >= JD_NUM_TAPS || event >= JD_LANE_EVENTS)
        return JD_E_ARGUMENT;
    return jd_read_counter(device, JD_LANE_COUNTER_BASE + JD_LANE_COUNTER_STRIDE * lane + event, value);
}

int jd_port_counter(jd_device *device, unsigned port, unsigned event, uint64_t *value)
{
    if (port >= JD_NUM_PORTS || event >= JD_PORT_EVENTS)
        return JD_E_ARGUMENT;
    return jd_read_counter(device, JD_PORT_COUNTER_BASE + JD_PORT_COUNTER_STRIDE * port + event, value);
}

int jd_table_counter(jd_device *device, unsigned event, uint64_t *value)
{
    if (event >= JD_TABLE_EVENTS)
        return JD_E_ARGUMENT;
    return jd_read_counter(device, JD_TABLE_COUNTER_BASE + event, value);
}

/* configuration */

int jd_set_window(jd_device *device, uint32_t microseconds)
{
    if (microseconds < JD_WINDOW_MIN || microseconds > JD_WINDOW_MAX)
        return JD_E_ARGUMENT;
    return jd_write(device, JD_REG_WINDOW, microseconds);
}

int jd_set_max_frame(jd_device *device, uint32_t bytes)
{
    if (bytes < JD_MAX_FRAME_MIN || bytes > JD_MAX_FRAME_MAX)
        return JD_E_ARGUMENT;
    return jd_write(device, JD_REG_MAX_FRAME, bytes);
}

int jd_set_mask(jd_device *device, unsigned lane, uint32_t mask_bits)
{
    if (lane >= JD_NUM_TAPS || (mask_bits & ~MASK_ALL) != 0)
        return JD_E_ARGUMENT;
    return jd_write(device, (uint16_t)JD_LANE_ADDRESS(lane, JD_LANE_REG_MASK), mask_bits);
}

int jd_set_egress(jd_device *device, unsigned lane, uint32_t ports)
{
    if (lane >= JD_NUM_TAPS || (ports & ~PORT_ALL) != 0)
        return JD_E_ARGUMENT;
    return jd_write(device, (uint16_t)JD_LANE_ADDRESS(lane, JD_LANE_REG_EGRESS), ports);
}

/* byte ranges */

static int range_valid(const jd_range *range)
{
    return range == NULL
        || (range->offset <= BLANK_LIMIT && range->length <= BLANK_LIMIT
            && (range->from_layer3 == 0 || range->from_layer3 == 1));
}

static uint32_t range_encode(const jd_range *range)
{
    if (range == NULL)
        return 0;
    return (uint32_t)range->offset << JD_BLANK_OFFSET_SHIFT
         | (uint32_t)range->length << JD_BLANK_LENGTH_SHIFT
         | (uint32_t)range->from_layer3 << JD_BLANK_ANCHOR_SHIFT;
}

static void range_decode(uint32_t value, jd_range *range)
{
    range->offset = (uint16_t)((value & JD_BLANK_OFFSET_MASK) >> JD_BLANK_OFFSET_SHIFT);
    range->length = (uint16_t)((value & JD_BLANK_LENGTH_MASK) >> JD_BLANK_LENGTH_SHIFT);
    range->from_layer3 = (int)((value & JD_BLANK_ANCHOR_MASK) >> JD_BLANK_ANCHOR_SHIFT);
}

int jd_stage_ranges(jd_device *device, unsigned lane, const jd_range *range_a, const jd_range *range_b)
{
    int result;

    if (lane >= JD_NUM_TAPS || !range_valid(range_a) || !range_valid(range_b))
        return JD_E_ARGUMENT;

    result = jd_write(device, (uint16_t)JD_LANE_ADDRESS(lane, JD_LANE_REG_BLANK_A), range_encode(range_a));
    if (result != JD_OK)
        return result;
    return jd_write(device, (uint16_t)JD_LANE_ADDRESS(lane, JD_LANE_REG_BLANK_B), range_encode(range_b));
}

int jd_apply_ranges(jd_device *device, uint32_t lanes)
{
    if ((lanes & ~LANE_ALL) != 0)
        return JD_E_ARGUMENT;
    return jd_write(device, JD_REG_BLANK_APPLY, lanes);
}

int jd_read_applied(jd_device *device, unsigned lane, jd_range *range_a, jd_range *range_b)
{
    uint32_t value;
    int result;

    if (lane >= JD_NUM_TAPS || (range_a == NULL && range_b == NULL))
        return JD_E_ARGUMENT;

    if (range_a != NULL) {
        result = jd_read(device, (uint16_t)JD_LANE_ADDRESS(lane, JD_LANE_REG_APPLIED_A), &value);
        if (result != JD_OK)
            return result;
        range_decode(value, range_a);
    }
    if (range_b != NULL) {
        result = jd_read(device, (uint16_t)JD_LANE_ADDRESS(lane, JD_LANE_REG_APPLIED_B), &value);
        if (result != JD_OK)
            return result;
        range_decode(value, range_b);
    }
    return JD_OK;
}

/* lanes and resets */

int jd_set_lane_enable(jd_device *device, uint32_t lanes)
{
    if ((lanes & ~LANE_ALL) != 0)
        return JD_E_ARGUMENT;
    return jd_write(device, JD_REG_LANE_ENABLE, lanes);
}

/* Bits 16 and 31 of RESET are never written back, because bit 16 reads 1 while a
   clear runs and writing it would start another. */
static int read_held(jd_device *device, uint32_t *held)
{
    uint32_t value;
    int result = jd_read(device, JD_REG_RESET, &value);

    *held = value & HELD_FIELDS;
    return result;
}

int jd_lane_reset(jd_device *device, uint32_t lanes, int hold)
{
    uint32_t held;
    uint32_t status;
    unsigned poll;
    int result;

    if (lanes == 0 || (lanes & ~LANE_ALL) != 0)
        return JD_E_ARGUMENT;

    result = read_held(device, &held);
    if (result != JD_OK)
        return result;
    result = write_confirmed(device, JD_REG_RESET, held | lanes << JD_RESET_LANE_SHIFT, HELD_FIELDS);
    if (result != JD_OK || hold)
        return result;

    /* release and wait for the lanes to return to service */
    result = read_held(device, &held);
    if (result != JD_OK)
        return result;
    result = write_confirmed(device, JD_REG_RESET, held & ~(lanes << JD_RESET_LANE_SHIFT), HELD_FIELDS);
    if (result != JD_OK)
        return result;

    for (poll = 0; poll < JD_LANE_RESET_POLLS; poll++) {
        result = jd_read(device, JD_REG_STATUS, &status);
        if (result != JD_OK)
            return result;
        if ((status & lanes << JD_STATUS_LANE_IN_RESET_SHIFT) == 0)
            return JD_OK;
        pause(device, JD_POLL_SLEEP_US);
    }
    return JD_E_BUSY;
}

int jd_core_reset(jd_device *device)
{
    uint32_t value;
    unsigned attempt;
    unsigned poll;
    int result;

    result = jd_write(device, JD_REG_SCRATCH, RESET_MARKER);
    if (result != JD_OK)
        return result;

    for (attempt = 0; attempt < JD_RETRY_LIMIT; attempt++) {
        result = jd_write(device, JD_REG_RESET, JD_RESET_CORE_MASK);
        if (result != JD_OK && result != JD_E_TIMEOUT)
            return result;

        /* accesses answer ST_IN_RESET or ST_TIMEOUT until the core is back */
        for (poll = 0; poll < JD_CORE_RESET_POLLS; poll++) {
            pause(device, JD_POLL_SLEEP_US);
            result = read_once(device, JD_REG_SCRATCH, &value);
            if (!retryable(result))
                break;
        }
        if (result != JD_OK)
            return retryable(result) ? JD_E_BUSY : result;
        if (value == 0)
            return JD_OK;
    }
    return JD_E_TIMEOUT;
}

int jd_clear_table(jd_device *device)
{
    uint32_t held;
    uint32_t value;
    unsigned poll;
    int result;

    result = read_held(device, &held);
    if (result != JD_OK)
        return result;

    /* A repeated clear only erases the table again, so a timed-out write is
       repeated unless the read-back shows the clear running. */
    result = write_confirmed(device, JD_REG_RESET, held | JD_RESET_CLEAR_MASK, JD_RESET_CLEAR_MASK);
    if (result != JD_OK)
        return result;

    for (poll = 0; poll < JD_CLEAR_POLLS; poll++) {
        result = jd_read(device, JD_REG_RESET, &value);
        if (result != JD_OK)
            return result;
        if ((value & JD_RESET_CLEAR_MASK) == 0)
            return JD_OK;
        pause(device, JD_POLL_SLEEP_US);
    }
    return JD_E_BUSY;
}

/* tool ports and MDIO */

static int replace_field(jd_device *device, uint16_t address, uint32_t mask, unsigned shift, uint32_t field)
{
    uint32_t value;
    int result = jd_read(device, address, &value);

    if (result != JD_OK)
        return result;
    return jd_write(device, address, (value & ~mask) | (field << shift & mask));
}

int jd_set_link_source(jd_device *device, unsigned port, unsigned source)
{
    unsigned shift = JD_LINK_SOURCE_PORT1_SHIFT * port;

    if (port >= JD_NUM_PORTS || source > JD_LINK_POLLED)
        return JD_E_ARGUMENT;
    return replace_field(device, JD_REG_LINK_SOURCE, JD_LINK_SOURCE_PORT0_MASK << shift, shift, source);
}

int jd_set_tool_phy(jd_device *device, unsigned port, unsigned phy)
{
    unsigned shift = JD_TOOL_PHY_PORT1_SHIFT * port;

    if (port >= JD_NUM_PORTS || phy > MDIO_LIMIT)
        return JD_E_ARGUMENT;
    return replace_field(device, JD_REG_TOOL_PHY, JD_TOOL_PHY_PORT0_MASK << shift, shift, phy);
}

static int mdio_wait(jd_device *device, uint32_t *status)
{
    unsigned poll;
    int result;

    for (poll = 0; poll < JD_MDIO_POLLS; poll++) {
        result = jd_read(device, JD_REG_MDIO_STATUS, status);
        if (result != JD_OK)
            return result;
        if ((*status & JD_MDIO_STATUS_BUSY_MASK) == 0)
            return JD_OK;
        pause(device, JD_POLL_SLEEP_US);
    }
    return JD_E_BUSY;
}

/* MDIO_CMD reads back bits 15:11 as 0, so the command leaves them 0 to compare */
static int mdio_command(jd_device *device, uint32_t command, uint16_t *value)
{
    uint32_t status;
    int result;

    result = mdio_wait(device, &status);
    if (result != JD_OK)
        return result;

    result = write_confirmed(device, JD_REG_MDIO_CMD, command, 0xFFFFFFFFu);
    if (result == JD_E_RANGE)
        return JD_E_BUSY;
    if (result != JD_OK)
        return result;

    result = mdio_wait(device, &status);
    if (result == JD_OK && value != NULL)
        *value = (uint16_t)((status & JD_MDIO_STATUS_DATA_MASK) >> JD_MDIO_STATUS_DATA_SHIFT);
    return result;
}

int jd_mdio_read(jd_device *device, unsigned phy, unsigned reg, uint16_t *value)
{
    if (phy > MDIO_LIMIT || reg > MDIO_LIMIT || value == NULL)
        return JD_E_ARGUMENT;
    return mdio_command(device, (uint32_t)reg << JD_MDIO_CMD_REGISTER_SHIFT
                              | (uint32_t)phy << JD_MDIO_CMD_PHY_SHIFT
                              | JD_MDIO_CMD_READ_MASK, value);
}

int jd_mdio_write(jd_device *device, unsigned phy, unsigned reg, uint16_t value)
{
    if (phy > MDIO_LIMIT || reg > MDIO_LIMIT)
        return JD_E_ARGUMENT;
    return mdio_command(device, (uint32_t)reg << JD_MDIO_CMD_REGISTER_SHIFT
                              | (uint32_t)phy << JD_MDIO_CMD_PHY_SHIFT
                              | (uint32_t)value << JD_MDIO_CMD_DATA_SHIFT, NULL);
}

/* bring-up */

void jd_default_config(jd_config *config)
{
    unsigned lane;
    unsigned port;

    if (config == NULL)
        return;
    config->window_us = JD_WINDOW_DEF;
    config->max_frame = JD_MAX_FRAME_DEF;
    config->lane_enable = JD_LANE_ENABLE_RESET;
    for (lane = 0; lane < JD_NUM_TAPS; lane++) {
        config->mask[lane] = JD_LANE_MASK_RESET;
        config->egress[lane] = JD_LANE_EGRESS_RESET;
        config->range_a[lane].offset = 0;
        config->range_a[lane].length = 0;
        config->range_a[lane].from_layer3 = 0;
        config->range_b[lane] = config->range_a[lane];
    }
    for (port = 0; port < JD_NUM_PORTS; port++) {
        config->link_source[port] = (JD_LINK_SOURCE_DEF >> (JD_LINK_SOURCE_PORT1_SHIFT * port)) & 3u;
        config->tool_phy[port] = (JD_TOOL_PHY_DEF >> (JD_TOOL_PHY_PORT1_SHIFT * port)) & MDIO_LIMIT;
    }
    config->irq_enable = JD_IRQ_ENABLE_RESET;
}

static int config_valid(const jd_config *config)
{
    unsigned lane;
    unsigned port;

    if (config->window_us < JD_WINDOW_MIN || config->window_us > JD_WINDOW_MAX
        || config->max_frame < JD_MAX_FRAME_MIN || config->max_frame > JD_MAX_FRAME_MAX
        || (config->lane_enable & ~LANE_ALL) != 0
        || (config->irq_enable & ~JD_IRQ_ENABLE_EVENTS_MASK) != 0)
        return 0;
    for (lane = 0; lane < JD_NUM_TAPS; lane++)
        if ((config->mask[lane] & ~MASK_ALL) != 0 || (config->egress[lane] & ~PORT_ALL) != 0
            || !range_valid(&config->range_a[lane]) || !range_valid(&config->range_b[lane]))
            return 0;
    for (port = 0; port < JD_NUM_PORTS; port++)
        if (config->link_source[port] > JD_LINK_POLLED || config->tool_phy[port] > MDIO_LIMIT)
            return 0;
    return 1;
}

/* a board reset or a lost PLL lock keeps the core in reset until the lock */
static int wait_pll(jd_device *device)
{
    uint32_t status = 0;
    unsigned poll;
    int result = JD_E_IN_RESET;

    for (poll = 0; poll < JD_PLL_POLLS; poll++) {
        if (poll > 0)
            pause(device, JD_POLL_SLEEP_US);
        result = read_once(device, JD_REG_STATUS, &status);
        if (result == JD_OK && (status & JD_STATUS_PLL_LOCKED_MASK) != 0)
            return JD_OK;
        if (result != JD_OK && !retryable(result))
            return result;
    }
    return JD_E_BUSY;
}

#define STEP(call) do { int step_result = (call); if (step_result != JD_OK) return step_result; } while (0)

int jd_bring_up_config(jd_device *device, const jd_config *config)
{
    unsigned lane;
    unsigned port;

    if (!usable(device) || config == NULL || !config_valid(config))
        return JD_E_ARGUMENT;

    /* clock and identity */
    STEP(wait_pll(device));
    STEP(jd_check_id(device, NULL));

    /* phys out of reset */
    STEP(jd_write(device, JD_REG_PHY_RESET, 0));
    pause(device, JD_PHY_WAIT_US);

    /* tool-port link */
    for (port = 0; port < JD_NUM_PORTS; port++)
        STEP(jd_set_tool_phy(device, port, config->tool_phy[port]));
    for (port = 0; port < JD_NUM_PORTS; port++)
        STEP(jd_set_link_source(device, port, config->link_source[port]));

    /* configuration, with the lanes held */
    STEP(jd_set_lane_enable(device, 0));
    STEP(jd_set_window(device, config->window_us));
    STEP(jd_set_max_frame(device, config->max_frame));
    for (lane = 0; lane < JD_NUM_TAPS; lane++) {
        STEP(jd_set_mask(device, lane, config->mask[lane]));
        STEP(jd_set_egress(device, lane, config->egress[lane]));
        STEP(jd_stage_ranges(device, lane, &config->range_a[lane], &config->range_b[lane]));
    }
    STEP(jd_apply_ranges(device, LANE_ALL));
    STEP(jd_write(device, JD_REG_IRQ_ENABLE, config->irq_enable));

    /* lanes on, then a table free of entries made before */
    STEP(jd_set_lane_enable(device, config->lane_enable));
    return jd_clear_table(device);
}

int jd_bring_up(jd_device *device)
{
    jd_config config;

    jd_default_config(&config);
    return jd_bring_up_config(device, &config);
}

const char *jd_result_name(int result)
{
    switch (result) {
    case JD_OK:
        return "ok";
    case JD_E_RANGE:
        return "range";
    case JD_E_ADDRESS:
        return "address";
    case JD_E_TIMEOUT:
        return "timeout";
    case JD_E_IN_RESET:
        return "in reset";
    case JD_E_COMMAND:
        return "command";
    case JD_E_STATUS:
        return "unknown status";
    case JD_E_TRANSPORT:
        return "transport";
    case JD_E_ID:
        return "id mismatch";
    case JD_E_ARGUMENT:
        return "argument";
    case JD_E_BUSY:
        return "busy";
    default:
        return "unknown result";
    }
}
