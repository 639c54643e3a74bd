#include <stdio.h>
#include <string.h>

#include "fake_device.h"
#include "jolof.h"

static unsigned checks;
static unsigned failures;
static const char *test_name;

#define CHECK(condition) check((condition), #condition, __LINE__)
#define CHECK_EQUAL(actual, expected) check_equal((unsigned long long)(actual), (unsigned long long)(expected), #actual, __LINE__)

static void check(int condition, const char *text, int line)
{
    checks++;
    if (!condition) {
        failures++;
        printf("FAIL %s line %d: %s\n", test_name, line, text);
    }
}

static void check_equal(unsigned long long actual, unsigned long long expected, const char *text, int line)
{
    checks++;
    if (actual != expected) {
        failures++;
        printf("FAIL %s line %d: %s is 0x%llX, expected 0x%llX\n", test_name, line, text, actual, expected);
    }
}

static fake_device fake;
static jd_device device;

/* every transaction of the test before was framed as a read or a write */
static void start(const char *name)
{
    if (test_name != NULL)
        CHECK_EQUAL(fake.framing_errors, 0);
    test_name = name;
    fake_reset(&fake);
    jd_init(&device, fake_transaction_fn, fake_sleep_fn, &fake);
}

static const fake_transaction *transaction(unsigned index)
{
    return &fake.log[index % FAKE_LOG];
}

/* index of the last write to address, or -1 */
static int last_write(uint16_t address)
{
    int index;

    for (index = (int)fake.transactions - 1; index >= 0; index--)
        if (fake_is_write(transaction((unsigned)index)) && fake_address(transaction((unsigned)index)) == address)
            return index;
    return -1;
}

static int first_write(uint16_t address)
{
    unsigned index;

    for (index = 0; index < fake.transactions; index++)
        if (fake_is_write(transaction(index)) && fake_address(transaction(index)) == address)
            return (int)index;
    return -1;
}

static unsigned writes_to(uint16_t address)
{
    unsigned index;
    unsigned count = 0;

    for (index = 0; index < fake.transactions; index++)
        if (fake_is_write(transaction(index)) && fake_address(transaction(index)) == address)
            count++;
    return count;
}

/* transactions */

static void test_read_encoding(void)
{
    uint32_t value = 0;
    const fake_transaction *read;

    start("read_encoding");
    fake.registers[JD_REG_SCRATCH] = 0xA1B2C3D4u;
    CHECK_EQUAL(jd_read(&device, JD_REG_SCRATCH, &value), JD_OK);
    CHECK_EQUAL(value, 0xA1B2C3D4u);
    CHECK_EQUAL(fake.transactions, 1);
    read = transaction(0);
    CHECK_EQUAL(read->out_bytes, 3);
    CHECK_EQUAL(read->out[0], 0x0B);
    CHECK_EQUAL(read->out[1], 0x00);
    CHECK_EQUAL(read->out[2], 0x0F);
    CHECK_EQUAL(read->dummy_bytes, 4);
    CHECK_EQUAL(read->in_bytes, 5);

    CHECK_EQUAL(jd_read(&device, 0x1234, &value), JD_E_ADDRESS);
    CHECK_EQUAL(transaction(1)->out[1], 0x12);
    CHECK_EQUAL(transaction(1)->out[2], 0x34);
    CHECK_EQUAL(value, 0);
    CHECK_EQUAL(fake.framing_errors, 0);
}

static void test_write_encoding(void)
{
    const fake_transaction *write;

    start("write_encoding");
    CHECK_EQUAL(jd_write(&device, JD_REG_SCRATCH, 0xA1B2C3D4u), JD_OK);
    CHECK_EQUAL(fake.registers[JD_REG_SCRATCH], 0xA1B2C3D4u);
    write = transaction(0);
    CHECK_EQUAL(write->out_bytes, 7);
    CHECK_EQUAL(write->out[0], 0x02);
    CHECK_EQUAL(write->out[1], 0x00);
    CHECK_EQUAL(write->out[2], 0x0F);
    CHECK_EQUAL(write->out[3], 0xA1);
    CHECK_EQUAL(write->out[4], 0xB2);
    CHECK_EQUAL(write->out[5], 0xC3);
    CHECK_EQUAL(write->out[6], 0xD4);
    CHECK_EQUAL(write->dummy_bytes, 4);
    CHECK_EQUAL(write->in_bytes, 1);

    CHECK_EQUAL(jd_write(&device, JD_REG_ID, 1), JD_E_ADDRESS);
    CHECK_EQUAL(jd_write(&device, 0x0010, 1), JD_E_ADDRESS);
    CHECK_EQUAL(fake.transactions, 3);
    CHECK_EQUAL(fake.framing_errors, 0);
}

/* status codes and the retry rule */

static void test_final_statuses(void)
{
    static const struct {
        uint8_t status;
        int result;
    } cases[] = {
        {JD_ST_RANGE, JD_E_RANGE},
        {JD_ST_ADDRESS, JD_E_ADDRESS},
        {JD_ST_COMMAND, JD_E_COMMAND},
        {0x00, JD_E_STATUS},
        {0xFF, JD_E_STATUS},
        {0x5B, JD_E_STATUS},
    };
    unsigned index;
    uint32_t value;

    for (index = 0; index < sizeof cases / sizeof cases[0]; index++) {
        start("final_statuses");
        fake.registers[JD_REG_SCRATCH] = 0x12345678u;
        fake_script(&fake, cases[index].status, 1);
        value = 0xFFFFFFFFu;
        CHECK_EQUAL(jd_read(&device, JD_REG_SCRATCH, &value), cases[index].result);
        CHECK_EQUAL(value, 0);
        CHECK_EQUAL(fake.transactions, 1);
        CHECK_EQUAL(fake.sleeps, 0);

        fake_script(&fake, cases[index].status, 0);
        CHECK_EQUAL(jd_write(&device, JD_REG_SCRATCH, 1), cases[index].result);
        CHECK_EQUAL(fake.transactions, 2);
    }

    start("transport");
    fake.transport_fails = 1;
    CHECK_EQUAL(jd_read(&device, JD_REG_ID, &value), JD_E_TRANSPORT);
    CHECK_EQUAL(jd_write(&device, JD_REG_SCRATCH, 1), JD_E_TRANSPORT);
    CHECK_EQUAL(fake.transactions, 2);
}

static void test_in_reset_retry(void)
{
    uint32_t value = 0;
    unsigned attempt;

    start("in_reset_retry");
    fake.registers[JD_REG_SCRATCH] = 0x55u;
    fake_script(&fake, JD_ST_IN_RESET, 0);
    fake_script(&fake, JD_ST_IN_RESET, 0);
    CHECK_EQUAL(jd_read(&device, JD_REG_SCRATCH, &value), JD_OK);
    CHECK_EQUAL(value, 0x55u);
    CHECK_EQUAL(fake.transactions, 3);
    CHECK_EQUAL(fake.sleeps, 2);
    CHECK_EQUAL(fake.slept, 2 * JD_RETRY_SLEEP_US);

    /* a refused write was not done, so it is written again, RESET too */
    start("in_reset_write");
    fake_script(&fake, JD_ST_IN_RESET, 0);
    CHECK_EQUAL(jd_write(&device, JD_REG_RESET, 0x3u), JD_OK);
    CHECK_EQUAL(writes_to(JD_REG_RESET), 2);
    CHECK_EQUAL(fake.registers[JD_REG_RESET], 0x3u);

    start("in_reset_limit");
    for (attempt = 0; attempt < JD_RETRY_LIMIT; attempt++)
        fake_script(&fake, JD_ST_IN_RESET, 0);
    CHECK_EQUAL(jd_read(&device, JD_REG_ID, &value), JD_E_IN_RESET);
    CHECK_EQUAL(fake.transactions, JD_RETRY_LIMIT);
    CHECK_EQUAL(fake.sleeps, JD_RETRY_LIMIT - 1);
}

static void test_timeout_retry(void)
{
    uint32_t value = 0;
    unsigned attempt;

    start("timeout_read");
    fake_script(&fake, JD_ST_TIMEOUT, 1);
    CHECK_EQUAL(jd_read(&device, JD_REG_ID, &value), JD_OK);
    CHECK_EQUAL(value, JD_ID_VALUE);
    CHECK_EQUAL(fake.transactions, 2);

    start("timeout_limit");
    for (attempt = 0; attempt < JD_RETRY_LIMIT; attempt++)
        fake_script(&fake, JD_ST_TIMEOUT, 0);
    CHECK_EQUAL(jd_read(&device, JD_REG_ID, &value), JD_E_TIMEOUT);
    CHECK_EQUAL(fake.transactions, JD_RETRY_LIMIT);

    /* a write without side effects is repeated */
    start("timeout_plain_write");
    fake_script(&fake, JD_ST_TIMEOUT, 0);
    CHECK_EQUAL(jd_write(&device, JD_REG_WINDOW, 500), JD_OK);
    CHECK_EQUAL(writes_to(JD_REG_WINDOW), 2);
    CHECK_EQUAL(fake.registers[JD_REG_WINDOW], 500);

    /* a write with side effects is left to its caller */
    start("timeout_side_effects");
    fake_script(&fake, JD_ST_TIMEOUT, 1);
    CHECK_EQUAL(jd_write(&device, JD_REG_RESET, 0x1u), JD_E_TIMEOUT);
    fake_script(&fake, JD_ST_TIMEOUT, 1);
    CHECK_EQUAL(jd_write(&device, JD_REG_EVENTS, 0x1u), JD_E_TIMEOUT);
    fake_script(&fake, JD_ST_TIMEOUT, 0);
    CHECK_EQUAL(jd_write(&device, JD_REG_MDIO_CMD, 0x401u), JD_E_TIMEOUT);
    CHECK_EQUAL(fake.transactions, 3);
    CHECK_EQUAL(fake.registers[JD_REG_RESET], 0x1u);
}

static void test_null_arguments(void)
{
    uint32_t value;
    uint64_t count;
    jd_device empty;

    start("null_arguments");
    memset(&empty, 0, sizeof empty);
    CHECK_EQUAL(jd_read(&device, JD_REG_ID, NULL), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_read(NULL, JD_REG_ID, &value), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_write(NULL, JD_REG_SCRATCH, 0), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_write(&empty, JD_REG_SCRATCH, 0), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_read_counter(&device, 0, NULL), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_read_counter(NULL, 0, &count), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_bring_up_config(&device, NULL), JD_E_ARGUMENT);
    CHECK_EQUAL(fake.transactions, 0);
}

/* identification */

static void test_id(void)
{
    uint32_t id = 0;

    start("id");
    CHECK_EQUAL(jd_check_id(&device, &id), JD_OK);
    CHECK_EQUAL(id, 0x4A440104u);
    CHECK_EQUAL(fake_address(transaction(0)), JD_REG_ID);

    fake.registers[JD_REG_ID] = 0x4A440102u;
    CHECK_EQUAL(jd_check_id(&device, &id), JD_E_ID);
    CHECK_EQUAL(id, 0x4A440102u);
    CHECK_EQUAL(jd_check_id(&device, NULL), JD_E_ID);
}

/* counters */

static void test_counter_read(void)
{
    uint64_t value = 0;

    start("counter_read");
    fake.counters[5] = 0x123456789ABCull;
    CHECK_EQUAL(jd_read_counter(&device, 5, &value), JD_OK);
    CHECK_EQUAL(value, 0x123456789ABCull);
    CHECK_EQUAL(fake.transactions, 2);
    CHECK_EQUAL(fake_address(transaction(0)), 0x100A);
    CHECK_EQUAL(fake_address(transaction(1)), 0x100B);

    fake.counters[163] = 0xFFFFFFFFFFFFull;
    CHECK_EQUAL(jd_read_counter(&device, 163, &value), JD_OK);
    CHECK_EQUAL(value, 0xFFFFFFFFFFFFull);
    CHECK_EQUAL(fake_address(transaction(2)), 0x1146);
    CHECK_EQUAL(fake_address(transaction(3)), 0x1147);

    /* an unused index reads 0 and latches 0 */
    CHECK_EQUAL(jd_read_counter(&device, 175, &value), JD_OK);
    CHECK_EQUAL(value, 0);
    CHECK_EQUAL(fake_address(transaction(4)), 0x115E);

    CHECK_EQUAL(jd_read_counter(&device, 176, &value), JD_E_ARGUMENT);
    CHECK_EQUAL(fake.transactions, 6);
}

static void test_counter_carry(void)
{
    uint64_t value = 0;

    /* The counter carries into bit 32 between the two reads. The high word must be
       the snapshot taken with the low word, not the counter's new high bits. */
    start("counter_carry");
    fake.counters[41] = 0x0007FFFFFFFFull;
    fake.bump_index = 41;
    fake.bump = 1;
    CHECK_EQUAL(jd_read_counter(&device, 41, &value), JD_OK);
    CHECK_EQUAL(value, 0x000800000000ull);
    CHECK_EQUAL(fake.counters[41], 0x000800000001ull);
    CHECK_EQUAL(fake_address(transaction(0)), 0x1052);
    CHECK_EQUAL(fake_address(transaction(1)), 0x1053);

    start("counter_carry_after_low");
    fake.counters[41] = 0x0006FFFFFFFEull;
    fake.bump_index = 41;
    fake.bump = 1;
    CHECK_EQUAL(jd_read_counter(&device, 41, &value), JD_OK);
    CHECK_EQUAL(value, 0x0006FFFFFFFFull);
}

static void test_counter_retry(void)
{
    uint64_t value = 0;
    unsigned attempt;

    /* a high read refused during a reset starts again from the low word */
    start("counter_retry");
    fake.counters[160] = 0x000100000002ull;
    fake_script(&fake, FAKE_NORMAL, 0);
    fake_script(&fake, JD_ST_IN_RESET, 0);
    CHECK_EQUAL(jd_read_counter(&device, 160, &value), JD_OK);
    CHECK_EQUAL(value, 0x000100000002ull);
    CHECK_EQUAL(fake.transactions, 4);
    CHECK_EQUAL(fake_address(transaction(0)), 0x1140);
    CHECK_EQUAL(fake_address(transaction(1)), 0x1141);
    CHECK_EQUAL(fake_address(transaction(2)), 0x1140);
    CHECK_EQUAL(fake_address(transaction(3)), 0x1141);

    start("counter_timeout_low");
    fake.counters[160] = 0x000100000002ull;
    fake_script(&fake, JD_ST_TIMEOUT, 1);
    CHECK_EQUAL(jd_read_counter(&device, 160, &value), JD_OK);
    CHECK_EQUAL(value, 0x000100000002ull);
    CHECK_EQUAL(fake.transactions, 3);

    start("counter_retry_limit");
    for (attempt = 0; attempt < JD_RETRY_LIMIT; attempt++)
        fake_script(&fake, JD_ST_IN_RESET, 0);
    CHECK_EQUAL(jd_read_counter(&device, 160, &value), JD_E_IN_RESET);
    CHECK_EQUAL(fake.transactions, JD_RETRY_LIMIT);

    start("counter_address");
    fake_script(&fake, FAKE_NORMAL, 0);
    fake_script(&fake, JD_ST_ADDRESS, 0);
    CHECK_EQUAL(jd_read_counter(&device, 3, &value), JD_E_ADDRESS);
    CHECK_EQUAL(fake.transactions, 2);
}

static void test_counter_groups(void)
{
    uint64_t value = 0;

    start("counter_groups");
    fake.counters[16 * 2 + JD_CNT_DUPLICATE] = 11;
    fake.counters[128 + 16 + JD_CNT_OFFERED] = 22;
    fake.counters[160 + JD_CNT_PROBES] = 33;
    CHECK_EQUAL(jd_lane_counter(&device, 2, JD_CNT_DUPLICATE, &value), JD_OK);
    CHECK_EQUAL(value, 11);
    CHECK_EQUAL(fake_address(transaction(0)), 0x1052);
    CHECK_EQUAL(jd_port_counter(&device, 1, JD_CNT_OFFERED, &value), JD_OK);
    CHECK_EQUAL(value, 22);
    CHECK_EQUAL(fake_address(transaction(2)), 0x112C);
    CHECK_EQUAL(jd_table_counter(&device, JD_CNT_PROBES, &value), JD_OK);
    CHECK_EQUAL(value, 33);
    CHECK_EQUAL(fake_address(transaction(4)), 0x1146);

    CHECK_EQUAL(jd_lane_counter(&device, 8, 0, &value), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_lane_counter(&device, 0, JD_LANE_EVENTS, &value), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_port_counter(&device, 2, 0, &value), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_port_counter(&device, 0, JD_PORT_EVENTS, &value), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_table_counter(&device, JD_TABLE_EVENTS, &value), JD_E_ARGUMENT);
    CHECK_EQUAL(fake.transactions, 6);
}

/* configuration */

static void test_window_and_frame(void)
{
    start("window_and_frame");
    CHECK_EQUAL(jd_set_window(&device, 9), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_set_window(&device, 30001), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_set_max_frame(&device, 63), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_set_max_frame(&device, 2001), JD_E_ARGUMENT);
    CHECK_EQUAL(fake.transactions, 0);

    CHECK_EQUAL(jd_set_window(&device, 10), JD_OK);
    CHECK_EQUAL(fake.registers[JD_REG_WINDOW], 10);
    CHECK_EQUAL(jd_set_window(&device, 30000), JD_OK);
    CHECK_EQUAL(fake.registers[JD_REG_WINDOW], 30000);
    CHECK_EQUAL(jd_set_max_frame(&device, 64), JD_OK);
    CHECK_EQUAL(jd_set_max_frame(&device, 2000), JD_OK);
    CHECK_EQUAL(fake.registers[JD_REG_MAX_FRAME], 2000);
    CHECK_EQUAL(fake_address(transaction(0)), JD_REG_WINDOW);
    CHECK_EQUAL(fake_address(transaction(2)), JD_REG_MAX_FRAME);

    fake_script(&fake, JD_ST_RANGE, 0);
    CHECK_EQUAL(jd_set_window(&device, 250), JD_E_RANGE);
}

static void test_mask_and_egress(void)
{
    start("mask_and_egress");
    CHECK_EQUAL(jd_set_mask(&device, 8, 0), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_set_mask(&device, 0, 0x20), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_set_egress(&device, 8, 0), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_set_egress(&device, 0, 4), JD_E_ARGUMENT);
    CHECK_EQUAL(fake.transactions, 0);

    CHECK_EQUAL(jd_set_mask(&device, 3, 0x15), JD_OK);
    CHECK_EQUAL(fake_address(transaction(0)), 0x0130);
    CHECK_EQUAL(fake_data(transaction(0)), 0x15);
    CHECK_EQUAL(jd_set_egress(&device, 7, 2), JD_OK);
    CHECK_EQUAL(fake_address(transaction(1)), 0x0171);
    CHECK_EQUAL(fake_data(transaction(1)), 2);
    CHECK_EQUAL(fake.lane_registers[3][JD_LANE_REG_MASK], 0x15);
    CHECK_EQUAL(fake.lane_registers[7][JD_LANE_REG_EGRESS], 2);
}

static void test_ranges(void)
{
    jd_range range_a = {10, 4, 1};
    jd_range range_b = {2047, 2047, 0};
    jd_range bad;
    jd_range read_a;
    jd_range read_b;

    start("ranges");
    CHECK_EQUAL(jd_stage_ranges(&device, 1, &range_a, &range_b), JD_OK);
    CHECK_EQUAL(fake_address(transaction(0)), 0x0112);
    CHECK_EQUAL(fake_data(transaction(0)), 0x8004000Au);
    CHECK_EQUAL(fake_address(transaction(1)), 0x0113);
    CHECK_EQUAL(fake_data(transaction(1)), 0x07FF07FFu);
    CHECK_EQUAL(fake.lane_registers[1][JD_LANE_REG_APPLIED_A], 0);

    CHECK_EQUAL(jd_apply_ranges(&device, 0x02), JD_OK);
    CHECK_EQUAL(fake_address(transaction(2)), JD_REG_BLANK_APPLY);
    CHECK_EQUAL(fake_data(transaction(2)), 0x02);
    CHECK_EQUAL(jd_read_applied(&device, 1, &read_a, &read_b), JD_OK);
    CHECK_EQUAL(fake_address(transaction(3)), 0x0114);
    CHECK_EQUAL(fake_address(transaction(4)), 0x0115);
    CHECK_EQUAL(read_a.offset, 10);
    CHECK_EQUAL(read_a.length, 4);
    CHECK_EQUAL(read_a.from_layer3, 1);
    CHECK_EQUAL(read_b.offset, 2047);
    CHECK_EQUAL(read_b.length, 2047);
    CHECK_EQUAL(read_b.from_layer3, 0);

    /* a missing range is written as off */
    CHECK_EQUAL(jd_stage_ranges(&device, 6, NULL, &range_a), JD_OK);
    CHECK_EQUAL(fake_address(transaction(5)), 0x0162);
    CHECK_EQUAL(fake_data(transaction(5)), 0);
    CHECK_EQUAL(jd_read_applied(&device, 6, NULL, &read_b), JD_OK);
    CHECK_EQUAL(fake.transactions, 8);

    bad = range_a;
    bad.offset = 2048;
    CHECK_EQUAL(jd_stage_ranges(&device, 0, &range_a, &bad), JD_E_ARGUMENT);
    bad = range_a;
    bad.length = 2048;
    CHECK_EQUAL(jd_stage_ranges(&device, 0, &bad, NULL), JD_E_ARGUMENT);
    bad = range_a;
    bad.from_layer3 = 2;
    CHECK_EQUAL(jd_stage_ranges(&device, 0, &bad, NULL), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_stage_ranges(&device, 8, &range_a, NULL), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_apply_ranges(&device, 0x100), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_read_applied(&device, 8, &read_a, NULL), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_read_applied(&device, 0, NULL, NULL), JD_E_ARGUMENT);
    CHECK_EQUAL(fake.transactions, 8);
}

/* lanes and resets */

static void test_lane_enable_and_hold(void)
{
    int index;

    start("lane_enable");
    CHECK_EQUAL(jd_set_lane_enable(&device, 0x100), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_set_lane_enable(&device, 0x0F), JD_OK);
    CHECK_EQUAL(fake.registers[JD_REG_LANE_ENABLE], 0x0F);

    /* the transmit hold of port 1 stays, and a running clear is not restarted */
    start("lane_hold");
    fake.registers[JD_REG_RESET] = 0x200;
    fake.clear_left = 10;
    CHECK_EQUAL(jd_lane_reset(&device, 0x05, 1), JD_OK);
    index = last_write(JD_REG_RESET);
    CHECK(index >= 0);
    CHECK_EQUAL(fake_data(transaction((unsigned)index)), 0x205);
    CHECK_EQUAL(fake.lane_reset, 0x05);
    CHECK_EQUAL(writes_to(JD_REG_RESET), 1);

    CHECK_EQUAL(jd_lane_reset(&device, 0, 1), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_lane_reset(&device, 0x100, 0), JD_E_ARGUMENT);
}

static void test_lane_reset(void)
{
    start("lane_reset");
    fake.drain_length = 4;
    CHECK_EQUAL(jd_lane_reset(&device, 0x81, 0), JD_OK);
    CHECK_EQUAL(writes_to(JD_REG_RESET), 2);
    CHECK_EQUAL(fake.lane_reset, 0);
    CHECK_EQUAL(fake_data(transaction((unsigned)first_write(JD_REG_RESET))), 0x81);
    CHECK_EQUAL(fake_data(transaction((unsigned)last_write(JD_REG_RESET))), 0);
    CHECK_EQUAL(fake_address(transaction(fake.transactions - 1)), JD_REG_STATUS);

    start("lane_reset_stuck");
    fake.drain_length = 100000;
    CHECK_EQUAL(jd_lane_reset(&device, 0x01, 0), JD_E_BUSY);
    CHECK(fake.sleeps <= JD_LANE_RESET_POLLS);
    CHECK(fake.transactions <= JD_LANE_RESET_POLLS + 8);

    /* a timed-out RESET write is read back and written again only if not done */
    start("lane_reset_timeout_done");
    fake_script(&fake, FAKE_NORMAL, 0);
    fake_script(&fake, JD_ST_TIMEOUT, 1);
    CHECK_EQUAL(jd_lane_reset(&device, 0x02, 1), JD_OK);
    CHECK_EQUAL(writes_to(JD_REG_RESET), 1);
    CHECK_EQUAL(fake.lane_reset, 0x02);

    start("lane_reset_timeout_lost");
    fake_script(&fake, FAKE_NORMAL, 0);
    fake_script(&fake, JD_ST_TIMEOUT, 0);
    CHECK_EQUAL(jd_lane_reset(&device, 0x02, 1), JD_OK);
    CHECK_EQUAL(writes_to(JD_REG_RESET), 2);
    CHECK_EQUAL(fake.lane_reset, 0x02);
}

static void test_core_reset(void)
{
    start("core_reset");
    fake.registers[JD_REG_WINDOW] = 1000;
    fake.counters[0] = 5;
    fake.reset_length = 3;
    CHECK_EQUAL(jd_core_reset(&device), JD_OK);
    CHECK_EQUAL(fake_data(transaction((unsigned)last_write(JD_REG_RESET))), 0x80000000u);
    CHECK_EQUAL(writes_to(JD_REG_RESET), 1);
    CHECK_EQUAL(fake.registers[JD_REG_WINDOW], 250);
    CHECK_EQUAL(fake.counters[0], 0);
    CHECK(fake.sleeps <= JD_CORE_RESET_POLLS);

    start("core_reset_timeout_done");
    fake_script(&fake, FAKE_NORMAL, 0);
    fake_script(&fake, JD_ST_TIMEOUT, 1);
    CHECK_EQUAL(jd_core_reset(&device), JD_OK);
    CHECK_EQUAL(writes_to(JD_REG_RESET), 1);

    start("core_reset_timeout_lost");
    fake.registers[JD_REG_WINDOW] = 1000;
    fake_script(&fake, FAKE_NORMAL, 0);
    fake_script(&fake, JD_ST_TIMEOUT, 0);
    CHECK_EQUAL(jd_core_reset(&device), JD_OK);
    CHECK_EQUAL(writes_to(JD_REG_RESET), 2);
    CHECK_EQUAL(fake.registers[JD_REG_WINDOW], 250);

    start("core_reset_stuck");
    fake.reset_length = 100000;
    CHECK_EQUAL(jd_core_reset(&device), JD_E_BUSY);
    CHECK(fake.transactions <= JD_CORE_RESET_POLLS + 2);
}

static void test_clear_table(void)
{
    int index;

    start("clear_table");
    fake.registers[JD_REG_RESET] = 0x103;
    fake.lane_reset = 0x03;
    fake.clear_length = 5;
    CHECK_EQUAL(jd_clear_table(&device), JD_OK);
    index = last_write(JD_REG_RESET);
    CHECK_EQUAL(fake_data(transaction((unsigned)index)), 0x10103u);
    CHECK_EQUAL(fake.clear_left, 0);
    CHECK_EQUAL(fake.lane_reset, 0x03);
    CHECK_EQUAL(writes_to(JD_REG_RESET), 1);

    start("clear_table_stuck");
    fake.clear_length = 100000;
    CHECK_EQUAL(jd_clear_table(&device), JD_E_BUSY);
    CHECK(fake.transactions <= JD_CLEAR_POLLS + 3);

    start("clear_table_timeout_lost");
    fake_script(&fake, FAKE_NORMAL, 0);
    fake_script(&fake, JD_ST_TIMEOUT, 0);
    CHECK_EQUAL(jd_clear_table(&device), JD_OK);
    CHECK_EQUAL(writes_to(JD_REG_RESET), 2);

    start("clear_table_timeout_done");
    fake_script(&fake, FAKE_NORMAL, 0);
    fake_script(&fake, JD_ST_TIMEOUT, 1);
    CHECK_EQUAL(jd_clear_table(&device), JD_OK);
    CHECK_EQUAL(writes_to(JD_REG_RESET), 1);
}

/* tool ports and MDIO */

static void test_link_source(void)
{
    start("link_source");
    CHECK_EQUAL(jd_set_link_source(&device, 1, JD_LINK_FORCED), JD_OK);
    CHECK_EQUAL(fake.registers[JD_REG_LINK_SOURCE], 0x6);
    CHECK_EQUAL(jd_set_link_source(&device, 0, JD_LINK_INBAND), JD_OK);
    CHECK_EQUAL(fake.registers[JD_REG_LINK_SOURCE], 0x4);
    CHECK_EQUAL(jd_set_tool_phy(&device, 1, 17), JD_OK);
    CHECK_EQUAL(fake.registers[JD_REG_TOOL_PHY], 0x1108);
    CHECK_EQUAL(fake.transactions, 6);

    CHECK_EQUAL(jd_set_link_source(&device, 0, 3), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_set_link_source(&device, 2, 0), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_set_tool_phy(&device, 0, 32), JD_E_ARGUMENT);
    CHECK_EQUAL(fake.transactions, 6);
}

static void test_mdio(void)
{
    uint16_t value = 0;

    start("mdio_read");
    fake.phy[9][1] = 0x796D;
    CHECK_EQUAL(jd_mdio_read(&device, 9, 1, &value), JD_OK);
    CHECK_EQUAL(value, 0x796D);
    CHECK_EQUAL(fake_data(transaction((unsigned)last_write(JD_REG_MDIO_CMD))), 0x00000521u);
    CHECK_EQUAL(fake_address(transaction(fake.transactions - 1)), JD_REG_MDIO_STATUS);

    start("mdio_write");
    CHECK_EQUAL(jd_mdio_write(&device, 8, 4, 0x01E1), JD_OK);
    CHECK_EQUAL(fake_data(transaction((unsigned)last_write(JD_REG_MDIO_CMD))), 0x01E10104u);
    CHECK_EQUAL(fake.phy[8][4], 0x01E1);
    CHECK_EQUAL(fake.mdio_left, 0);

    start("mdio_busy");
    fake.mdio_left = 100000;
    CHECK_EQUAL(jd_mdio_read(&device, 9, 1, &value), JD_E_BUSY);
    CHECK_EQUAL(writes_to(JD_REG_MDIO_CMD), 0);
    CHECK(fake.transactions <= JD_MDIO_POLLS);

    start("mdio_range");
    fake_script(&fake, FAKE_NORMAL, 0);
    fake_script(&fake, JD_ST_RANGE, 0);
    CHECK_EQUAL(jd_mdio_write(&device, 8, 0, 0x1140), JD_E_BUSY);

    start("mdio_timeout_done");
    fake.phy[9][1] = 0x796D;
    fake_script(&fake, FAKE_NORMAL, 0);
    fake_script(&fake, JD_ST_TIMEOUT, 1);
    CHECK_EQUAL(jd_mdio_read(&device, 9, 1, &value), JD_OK);
    CHECK_EQUAL(writes_to(JD_REG_MDIO_CMD), 1);
    CHECK_EQUAL(value, 0x796D);

    start("mdio_timeout_lost");
    fake_script(&fake, FAKE_NORMAL, 0);
    fake_script(&fake, JD_ST_TIMEOUT, 0);
    CHECK_EQUAL(jd_mdio_write(&device, 8, 4, 0x0DE1), JD_OK);
    CHECK_EQUAL(writes_to(JD_REG_MDIO_CMD), 2);
    CHECK_EQUAL(fake.phy[8][4], 0x0DE1);

    start("mdio_arguments");
    CHECK_EQUAL(jd_mdio_read(&device, 32, 0, &value), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_mdio_read(&device, 0, 32, &value), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_mdio_read(&device, 0, 0, NULL), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_mdio_write(&device, 32, 0, 0), JD_E_ARGUMENT);
    CHECK_EQUAL(jd_mdio_write(&device, 0, 32, 0), JD_E_ARGUMENT);
    CHECK_EQUAL(fake.transactions, 0);
}

/* bring-up */

static void test_bring_up(void)
{
    jd_config config;
    int phy_reset;
    int tool_phy;
    int link_source;
    int disable;
    int window;
    int apply;
    int enable;
    int clear;
    unsigned index;

    /* the core stays in reset until the PLL locks */
    start("bring_up");
    fake.in_reset = 5;
    fake.registers[JD_REG_PHY_RESET] = 3;
    jd_default_config(&config);
    config.window_us = 1000;
    config.lane_enable = 0x7F;
    config.mask[4] = 0x01;
    config.egress[4] = 0x1;
    config.range_a[2].offset = 4;
    config.range_a[2].length = 8;
    config.range_a[2].from_layer3 = 1;
    config.link_source[1] = JD_LINK_INBAND;
    config.irq_enable = 0x300;
    CHECK_EQUAL(jd_bring_up_config(&device, &config), JD_OK);

    CHECK_EQUAL(fake.registers[JD_REG_PHY_RESET], 0);
    CHECK_EQUAL(fake.registers[JD_REG_WINDOW], 1000);
    CHECK_EQUAL(fake.registers[JD_REG_MAX_FRAME], 1522);
    CHECK_EQUAL(fake.registers[JD_REG_LANE_ENABLE], 0x7F);
    CHECK_EQUAL(fake.registers[JD_REG_LINK_SOURCE], 0x2);
    CHECK_EQUAL(fake.registers[JD_REG_TOOL_PHY], 0x0908);
    CHECK_EQUAL(fake.registers[JD_REG_IRQ_ENABLE], 0x300);
    CHECK_EQUAL(fake.lane_registers[4][JD_LANE_REG_MASK], 0x01);
    CHECK_EQUAL(fake.lane_registers[4][JD_LANE_REG_EGRESS], 0x1);
    CHECK_EQUAL(fake.lane_registers[2][JD_LANE_REG_APPLIED_A], 0x80080004u);
    CHECK_EQUAL(fake.clear_left, 0);
    CHECK(fake.slept >= JD_PHY_WAIT_US);

    /* order: clock, ID, PHY reset, link, lanes held, configuration, lanes on, clear */
    CHECK_EQUAL(fake_address(transaction(5)), JD_REG_STATUS);
    CHECK_EQUAL(fake_address(transaction(6)), JD_REG_ID);
    phy_reset = last_write(JD_REG_PHY_RESET);
    tool_phy = last_write(JD_REG_TOOL_PHY);
    link_source = last_write(JD_REG_LINK_SOURCE);
    window = last_write(JD_REG_WINDOW);
    apply = last_write(JD_REG_BLANK_APPLY);
    enable = last_write(JD_REG_LANE_ENABLE);
    clear = last_write(JD_REG_RESET);
    disable = first_write(JD_REG_LANE_ENABLE);
    CHECK(phy_reset > 6);
    CHECK(tool_phy > phy_reset);
    CHECK(link_source > tool_phy);
    CHECK(disable > link_source);
    CHECK_EQUAL(fake_data(transaction((unsigned)disable)), 0);
    CHECK(window > disable);
    CHECK(apply > window);
    CHECK(enable > apply);
    CHECK(clear > enable);
    CHECK_EQUAL(fake_data(transaction((unsigned)clear)), 0x10000u);
    CHECK_EQUAL(fake_data(transaction((unsigned)apply)), 0xFF);
    for (index = 0; index < fake.transactions; index++)
        CHECK(transaction(index)->status == JD_ST_OK || index < 5);

    start("bring_up_defaults");
    CHECK_EQUAL(jd_bring_up(&device), JD_OK);
    CHECK_EQUAL(fake.registers[JD_REG_LANE_ENABLE], 0xFF);
    CHECK_EQUAL(fake.registers[JD_REG_LINK_SOURCE], 0xA);
    CHECK_EQUAL(fake.registers[JD_REG_WINDOW], 250);

    start("bring_up_wrong_id");
    fake.registers[JD_REG_ID] = 0x4A440102u;
    CHECK_EQUAL(jd_bring_up(&device), JD_E_ID);
    CHECK_EQUAL(fake.transactions, 2);

    start("bring_up_no_lock");
    fake.in_reset = 100000;
    CHECK_EQUAL(jd_bring_up(&device), JD_E_BUSY);
    CHECK_EQUAL(fake.transactions, JD_PLL_POLLS);

    start("bring_up_bad_config");
    jd_default_config(&config);
    config.window_us = 5;
    CHECK_EQUAL(jd_bring_up_config(&device, &config), JD_E_ARGUMENT);
    jd_default_config(&config);
    config.range_b[7].length = 4096;
    CHECK_EQUAL(jd_bring_up_config(&device, &config), JD_E_ARGUMENT);
    jd_default_config(&config);
    config.link_source[0] = 3;
    CHECK_EQUAL(jd_bring_up_config(&device, &config), JD_E_ARGUMENT);
    CHECK_EQUAL(fake.transactions, 0);
}

static void test_result_names(void)
{
    int result;

    start("result_names");
    for (result = JD_E_BUSY; result <= JD_OK; result++)
        CHECK(strcmp(jd_result_name(result), "unknown result") != 0);
    CHECK(strcmp(jd_result_name(1), "unknown result") == 0);
}

int main(void)
{
    test_read_encoding();
    test_write_encoding();
    test_final_statuses();
    test_in_reset_retry();
    test_timeout_retry();
    test_null_arguments();
    test_id();
    test_counter_read();
    test_counter_carry();
    test_counter_retry();
    test_counter_groups();
    test_window_and_frame();
    test_mask_and_egress();
    test_ranges();
    test_lane_enable_and_hold();
    test_lane_reset();
    test_core_reset();
    test_clear_table();
    test_link_source();
    test_mdio();
    test_bring_up();
    test_result_names();
    start("end");

    printf("firmware: %u checks, %u passed, %u failed\n", checks, checks - failures, failures);
    return failures == 0 ? 0 : 1;
}
