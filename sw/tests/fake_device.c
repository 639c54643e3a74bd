#include <string.h>

#include "fake_device.h"

#define CLEAR_BIT JD_RESET_CLEAR_MASK
#define CORE_BIT  JD_RESET_CORE_MASK

static uint32_t base_reset[16];
static uint32_t draining;
static uint16_t mdio_data;

static void load_reset_values(fake_device *fake)
{
    unsigned lane;

    memset(base_reset, 0, sizeof base_reset);
    base_reset[JD_REG_ID] = JD_ID_VALUE;
    base_reset[JD_REG_WINDOW] = JD_WINDOW_DEF;
    base_reset[JD_REG_MAX_FRAME] = JD_MAX_FRAME_DEF;
    base_reset[JD_REG_LANE_ENABLE] = JD_LANE_ENABLE_RESET;
    base_reset[JD_REG_LINK_SOURCE] = JD_LINK_SOURCE_DEF;
    base_reset[JD_REG_TOOL_PHY] = JD_TOOL_PHY_DEF;
    memcpy(fake->registers, base_reset, sizeof base_reset);

    for (lane = 0; lane < JD_NUM_TAPS; lane++) {
        memset(fake->lane_registers[lane], 0, sizeof fake->lane_registers[lane]);
        fake->lane_registers[lane][JD_LANE_REG_MASK] = JD_LANE_MASK_RESET;
        fake->lane_registers[lane][JD_LANE_REG_EGRESS] = JD_LANE_EGRESS_RESET;
    }
    memset(fake->counters, 0, sizeof fake->counters);
    fake->snapshot = 0;
    fake->lane_reset = 0;
    fake->mdio_left = 0;
    draining = 0;
    mdio_data = 0;
}

void fake_reset(fake_device *fake)
{
    memset(fake, 0, sizeof *fake);
    load_reset_values(fake);
    fake->reset_length = 2;
    fake->clear_length = 3;
    fake->drain_length = 2;
    fake->mdio_length = 3;
    fake->bump_index = -1;
}

void fake_script(fake_device *fake, int status, int done)
{
    if (fake->script_length < FAKE_SCRIPT) {
        fake->script[fake->script_length].status = status;
        fake->script[fake->script_length].done = done;
        fake->script_length++;
    }
}

void fake_sleep_fn(void *context, uint32_t microseconds)
{
    fake_device *fake = context;

    fake->sleeps++;
    fake->slept += microseconds;
}

static int counter_used(unsigned index)
{
    if (index < JD_PORT_COUNTER_BASE)
        return index % JD_LANE_COUNTER_STRIDE < JD_LANE_EVENTS;
    if (index < JD_TABLE_COUNTER_BASE)
        return (index - JD_PORT_COUNTER_BASE) % JD_PORT_COUNTER_STRIDE < JD_PORT_EVENTS;
    return index - JD_TABLE_COUNTER_BASE < JD_TABLE_EVENTS;
}

static uint8_t model_read(fake_device *fake, uint16_t address, uint32_t *value)
{
    *value = 0;

    if (address < 16) {
        switch (address) {
        case JD_REG_STATUS:
            *value = JD_STATUS_PLL_LOCKED_MASK
                   | (fake->clear_left > 0 ? JD_STATUS_CLEAR_BUSY_MASK : 0)
                   | (fake->lane_reset | (fake->drain_left > 0 ? draining : 0)) << JD_STATUS_LANE_IN_RESET_SHIFT;
            break;
        case JD_REG_RESET:
            *value = fake->registers[JD_REG_RESET] | (fake->clear_left > 0 ? CLEAR_BIT : 0);
            break;
        case JD_REG_BLANK_APPLY:
            break;
        case JD_REG_MDIO_STATUS:
            *value = (fake->mdio_left > 0 ? JD_MDIO_STATUS_BUSY_MASK : 0) | mdio_data;
            break;
        default:
            *value = fake->registers[address];
            break;
        }
        return JD_ST_OK;
    }

    if (address >= JD_REG_LANE_BASE && address < JD_REG_LANE_BASE + JD_LANE_STRIDE * JD_NUM_TAPS) {
        unsigned lane = (address - JD_REG_LANE_BASE) / JD_LANE_STRIDE;
        unsigned offset = (address - JD_REG_LANE_BASE) % JD_LANE_STRIDE;

        if (offset > JD_LANE_REG_APPLIED_B)
            return JD_ST_ADDRESS;
        *value = fake->lane_registers[lane][offset];
        return JD_ST_OK;
    }

    if (address >= JD_REG_COUNTER_BASE && address < JD_REG_COUNTER_BASE + JD_COUNTER_STRIDE * JD_NUM_COUNTERS) {
        unsigned index = (address - JD_REG_COUNTER_BASE) / JD_COUNTER_STRIDE;

        if ((address & 1u) == JD_COUNTER_HIGH_OFFSET) {
            *value = fake->snapshot;
        } else if (counter_used(index)) {
            *value = (uint32_t)fake->counters[index];
            fake->snapshot = (uint16_t)(fake->counters[index] >> 32);
        } else {
            fake->snapshot = 0;
        }
        return JD_ST_OK;
    }
    return JD_ST_ADDRESS;
}

static void model_core_reset(fake_device *fake)
{
    load_reset_values(fake);
    fake->in_reset = fake->reset_length;
    fake->clear_left = fake->clear_length;
}

static uint8_t model_write(fake_device *fake, uint16_t address, uint32_t value)
{
    if (address >= JD_REG_LANE_BASE && address < JD_REG_LANE_BASE + JD_LANE_STRIDE * JD_NUM_TAPS) {
        unsigned lane = (address - JD_REG_LANE_BASE) / JD_LANE_STRIDE;
        unsigned offset = (address - JD_REG_LANE_BASE) % JD_LANE_STRIDE;
        uint32_t blank = JD_BLANK_OFFSET_MASK | JD_BLANK_LENGTH_MASK | JD_BLANK_ANCHOR_MASK;

        switch (offset) {
        case JD_LANE_REG_MASK:
            fake->lane_registers[lane][offset] = value & JD_LANE_MASK_RESET;
            return JD_ST_OK;
        case JD_LANE_REG_EGRESS:
            fake->lane_registers[lane][offset] = value & JD_LANE_EGRESS_PORTS_MASK;
            return JD_ST_OK;
        case JD_LANE_REG_BLANK_A:
        case JD_LANE_REG_BLANK_B:
            fake->lane_registers[lane][offset] = value & blank;
            return JD_ST_OK;
        default:
            return JD_ST_ADDRESS;
        }
    }
    if (address >= 16)
        return JD_ST_ADDRESS;

    switch (address) {
    case JD_REG_RESET: {
        uint32_t held = value & (JD_RESET_LANE_MASK | JD_RESET_TX_MASK);
        uint32_t released = fake->lane_reset & ~(value & JD_RESET_LANE_MASK);

        if (value & CORE_BIT) {
            model_core_reset(fake);
            return JD_ST_OK;
        }
        if (released != 0) {
            draining |= released;
            fake->drain_left = fake->drain_length;
        }
        fake->lane_reset = value & JD_RESET_LANE_MASK;
        fake->registers[JD_REG_RESET] = held;
        if ((value & CLEAR_BIT) && fake->clear_left == 0)
            fake->clear_left = fake->clear_length;
        return JD_ST_OK;
    }
    case JD_REG_WINDOW:
        if (value < JD_WINDOW_MIN || value > JD_WINDOW_MAX)
            return JD_ST_RANGE;
        fake->registers[address] = value;
        return JD_ST_OK;
    case JD_REG_MAX_FRAME:
        if (value < JD_MAX_FRAME_MIN || value > JD_MAX_FRAME_MAX)
            return JD_ST_RANGE;
        fake->registers[address] = value;
        return JD_ST_OK;
    case JD_REG_LANE_ENABLE:
        fake->registers[address] = value & JD_LANE_ENABLE_LANES_MASK;
        return JD_ST_OK;
    case JD_REG_BLANK_APPLY: {
        unsigned lane;

        for (lane = 0; lane < JD_NUM_TAPS; lane++)
            if (value & 1u << lane) {
                fake->lane_registers[lane][JD_LANE_REG_APPLIED_A] = fake->lane_registers[lane][JD_LANE_REG_BLANK_A];
                fake->lane_registers[lane][JD_LANE_REG_APPLIED_B] = fake->lane_registers[lane][JD_LANE_REG_BLANK_B];
            }
        return JD_ST_OK;
    }
    case JD_REG_MDIO_CMD: {
        unsigned reg = (value & JD_MDIO_CMD_REGISTER_MASK) >> JD_MDIO_CMD_REGISTER_SHIFT;
        unsigned phy = (value & JD_MDIO_CMD_PHY_MASK) >> JD_MDIO_CMD_PHY_SHIFT;

        if (fake->mdio_left > 0)
            return JD_ST_RANGE;
        fake->registers[address] = value & ~0x0000F800u;
        fake->mdio_left = fake->mdio_length;
        if (value & JD_MDIO_CMD_READ_MASK)
            mdio_data = fake->phy[phy][reg];
        else
            fake->phy[phy][reg] = (uint16_t)(value >> JD_MDIO_CMD_DATA_SHIFT);
        return JD_ST_OK;
    }
    case JD_REG_PHY_RESET:
        fake->registers[address] = value & (JD_PHY_RESET_LEFT_MASK | JD_PHY_RESET_RIGHT_MASK);
        return JD_ST_OK;
    case JD_REG_EVENTS:
        fake->registers[address] &= ~value;
        return JD_ST_OK;
    case JD_REG_IRQ_ENABLE:
        fake->registers[address] = value & JD_IRQ_ENABLE_EVENTS_MASK;
        return JD_ST_OK;
    case JD_REG_LINK_SOURCE:
        if ((value & JD_LINK_SOURCE_PORT0_MASK) == JD_LINK_SOURCE_PORT0_MASK
            || (value & JD_LINK_SOURCE_PORT1_MASK) == JD_LINK_SOURCE_PORT1_MASK)
            return JD_ST_RANGE;
        fake->registers[address] = value & (JD_LINK_SOURCE_PORT0_MASK | JD_LINK_SOURCE_PORT1_MASK);
        return JD_ST_OK;
    case JD_REG_TOOL_PHY:
        fake->registers[address] = value & (JD_TOOL_PHY_PORT0_MASK | JD_TOOL_PHY_PORT1_MASK);
        return JD_ST_OK;
    case JD_REG_SCRATCH:
        fake->registers[address] = value;
        return JD_ST_OK;
    default:
        return JD_ST_ADDRESS;
    }
}

static void elapse(fake_device *fake)
{
    if (fake->clear_left > 0)
        fake->clear_left--;
    if (fake->drain_left > 0 && --fake->drain_left == 0)
        draining = 0;
    if (fake->mdio_left > 0)
        fake->mdio_left--;
}

int fake_transaction_fn(void *context, const uint8_t *out, size_t out_bytes, size_t dummy_bytes,
                        uint8_t *in, size_t in_bytes)
{
    fake_device *fake = context;
    fake_transaction *entry = &fake->log[fake->transactions % FAKE_LOG];
    int read = out_bytes == 3 && out[0] == JD_QSPI_CMD_READ && in_bytes == 5;
    int write = out_bytes == 7 && out[0] == JD_QSPI_CMD_WRITE && in_bytes == 1;
    uint16_t address;
    uint32_t value = 0;
    uint32_t data;
    uint8_t status;
    size_t index;

    memset(entry, 0, sizeof *entry);
    memcpy(entry->out, out, out_bytes < sizeof entry->out ? out_bytes : sizeof entry->out);
    entry->out_bytes = out_bytes;
    entry->dummy_bytes = dummy_bytes;
    entry->in_bytes = in_bytes;
    fake->transactions++;

    if (fake->transport_fails)
        return -1;

    if ((!read && !write) || dummy_bytes != JD_QSPI_DUMMY / 2u) {
        fake->framing_errors++;
        for (index = 0; index < in_bytes; index++)
            in[index] = JD_ST_COMMAND;
        entry->status = JD_ST_COMMAND;
        return 0;
    }

    if (fake->bump_index >= 0)
        fake->counters[fake->bump_index] += fake->bump;

    address = (uint16_t)(out[1] << 8 | out[2]);
    if (read)
        data = 0;
    else
        data = (uint32_t)out[3] << 24 | (uint32_t)out[4] << 16 | (uint32_t)out[5] << 8 | out[6];

    if (fake->script_next < fake->script_length && fake->script[fake->script_next].status != FAKE_NORMAL) {
        fake_step step = fake->script[fake->script_next++];

        if (step.done && read)
            model_read(fake, address, &value);
        else if (step.done)
            model_write(fake, address, data);
        value = 0;
        status = (uint8_t)step.status;
    } else {
        if (fake->script_next < fake->script_length)
            fake->script_next++;
        if (fake->in_reset > 0) {
            fake->in_reset--;
            status = JD_ST_IN_RESET;
        } else if (read) {
            status = model_read(fake, address, &value);
        } else {
            status = model_write(fake, address, data);
        }
        if (status != JD_ST_OK)
            value = 0;
    }

    elapse(fake);
    entry->status = status;
    in[0] = status;
    if (read) {
        in[1] = (uint8_t)(value >> 24);
        in[2] = (uint8_t)(value >> 16);
        in[3] = (uint8_t)(value >> 8);
        in[4] = (uint8_t)value;
    }
    return 0;
}

uint16_t fake_address(const fake_transaction *transaction)
{
    return (uint16_t)(transaction->out[1] << 8 | transaction->out[2]);
}

uint32_t fake_data(const fake_transaction *transaction)
{
    return (uint32_t)transaction->out[3] << 24 | (uint32_t)transaction->out[4] << 16
         | (uint32_t)transaction->out[5] << 8 | transaction->out[6];
}

int fake_is_write(const fake_transaction *transaction)
{
    return transaction->out[0] == JD_QSPI_CMD_WRITE;
}
