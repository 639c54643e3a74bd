#ifndef FAKE_DEVICE_H
#define FAKE_DEVICE_H

#include <stddef.h>
#include <stdint.h>

#include "jolof_regs.h"

#define FAKE_LOG 512
#define FAKE_SCRIPT 16

/* a script entry of FAKE_NORMAL lets the access run as the model answers it */
#define FAKE_NORMAL (-1)

typedef struct fake_step {
    int status;
    int done;
} fake_step;

typedef struct fake_transaction {
    uint8_t out[8];
    size_t out_bytes;
    size_t dummy_bytes;
    size_t in_bytes;
    uint8_t status;
} fake_transaction;

typedef struct fake_device {
    uint32_t registers[16];
    uint32_t lane_registers[JD_NUM_TAPS][6];
    uint64_t counters[JD_NUM_COUNTERS];
    uint16_t snapshot;
    uint16_t phy[32][32];

    /* how long the model's slow operations last, in accesses */
    unsigned reset_length;
    unsigned clear_length;
    unsigned drain_length;
    unsigned mdio_length;

    /* state of those operations */
    unsigned in_reset;
    unsigned clear_left;
    unsigned drain_left;
    unsigned mdio_left;
    uint32_t lane_reset;

    /* injected faults */
    fake_step script[FAKE_SCRIPT];
    unsigned script_length;
    unsigned script_next;
    int transport_fails;
    int bump_index;
    uint64_t bump;

    /* what the library did */
    fake_transaction log[FAKE_LOG];
    unsigned transactions;
    unsigned framing_errors;
    unsigned sleeps;
    uint64_t slept;
} fake_device;

void fake_reset(fake_device *fake);
void fake_script(fake_device *fake, int status, int done);
int fake_transaction_fn(void *context, const uint8_t *out, size_t out_bytes, size_t dummy_bytes,
                        uint8_t *in, size_t in_bytes);
void fake_sleep_fn(void *context, uint32_t microseconds);
uint16_t fake_address(const fake_transaction *transaction);
uint32_t fake_data(const fake_transaction *transaction);
int fake_is_write(const fake_transaction *transaction);

#endif
