// The board controller library runs in a thread of its own, and each of its
// transactions and sleeps is handed to the simulation, which performs it on
// the QSPI pins. Only one side runs at a time, so the run stays deterministic.

#include <dlfcn.h>

#include <chrono>
#include <condition_variable>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <mutex>
#include <string>
#include <thread>
#include <vector>

namespace {

using TransactionFn = int (*)(void *, const uint8_t *, size_t, size_t, uint8_t *, size_t);
using SleepFn = void (*)(void *, uint32_t);
using OpenFn = void (*)(TransactionFn, SleepFn, void *);
using CallFn = int (*)(const char *, const int32_t *, int64_t *);
using NameFn = const char *(*)(int);

enum Request { kNone = 0, kTransaction = 1, kSleep = 2, kDone = 3 };

constexpr int kArguments = 8;
constexpr int kValues = 8;
constexpr auto kLimit = std::chrono::seconds(60);

struct Exchange {
  std::mutex mutex;
  std::condition_variable changed;
  int request = kNone;
  bool answered = false;
  std::vector<uint8_t> out;
  size_t dummy = 0;
  std::vector<uint8_t> in;
  int transport_result = 0;
  uint32_t sleep_us = 0;
  std::string name;
  int32_t arguments[kArguments] = {};
  int result = 0;
  int64_t values[kValues] = {};
};

Exchange exchange;
std::thread worker;
void *library = nullptr;
CallFn call_library = nullptr;
NameFn result_name = nullptr;

// library side: post a request and wait for the simulation's answer
void post(std::unique_lock<std::mutex> &lock, int request) {
  exchange.answered = false;
  exchange.request = request;
  exchange.changed.notify_all();
  exchange.changed.wait(lock, [] { return exchange.answered; });
}

int library_transaction(void *, const uint8_t *out, size_t out_bytes, size_t dummy_bytes,
                        uint8_t *in, size_t in_bytes) {
  std::unique_lock<std::mutex> lock(exchange.mutex);
  exchange.out.assign(out, out + out_bytes);
  exchange.dummy = dummy_bytes;
  exchange.in.assign(in_bytes, 0);
  post(lock, kTransaction);
  if (in_bytes != 0)
    std::memcpy(in, exchange.in.data(), in_bytes);
  return exchange.transport_result;
}

void library_sleep(void *, uint32_t microseconds) {
  std::unique_lock<std::mutex> lock(exchange.mutex);
  exchange.sleep_us = microseconds;
  post(lock, kSleep);
}

void run_call() {
  int64_t values[kValues] = {};
  int32_t arguments[kArguments];
  std::string name;
  {
    std::lock_guard<std::mutex> lock(exchange.mutex);
    name = exchange.name;
    std::memcpy(arguments, exchange.arguments, sizeof arguments);
  }
  int result = call_library(name.c_str(), arguments, values);
  std::lock_guard<std::mutex> lock(exchange.mutex);
  exchange.result = result;
  std::memcpy(exchange.values, values, sizeof values);
  exchange.request = kDone;
  exchange.changed.notify_all();
}

}  // namespace

extern "C" {

// 0 when the shared object and its entry points were found
int tb_fw_load(const char *path) {
  if (library != nullptr)
    return 0;
  library = dlopen(path, RTLD_NOW | RTLD_LOCAL);
  if (library == nullptr) {
    std::printf("firmware: %s\n", dlerror());
    return 1;
  }
  auto open = reinterpret_cast<OpenFn>(dlsym(library, "firmware_open"));
  call_library = reinterpret_cast<CallFn>(dlsym(library, "firmware_call"));
  result_name = reinterpret_cast<NameFn>(dlsym(library, "firmware_result_name"));
  if (open == nullptr || call_library == nullptr || result_name == nullptr) {
    std::printf("firmware: %s lacks the bench's entry points\n", path);
    return 1;
  }
  open(library_transaction, library_sleep, nullptr);
  return 0;
}

void tb_fw_argument(int index, int value) { exchange.arguments[index] = value; }

void tb_fw_begin(const char *name) {
  exchange.name = name;
  exchange.request = kNone;
  worker = std::thread(run_call);
}

// waits for the library's next request; -1 when none came within the limit
int tb_fw_next() {
  std::unique_lock<std::mutex> lock(exchange.mutex);
  if (!exchange.changed.wait_for(lock, kLimit, [] { return exchange.request != kNone; })) {
    worker.detach();
    return -1;
  }
  if (exchange.request == kDone) {
    lock.unlock();
    worker.join();
  }
  return exchange.request;
}

int tb_fw_out_bytes() { return int(exchange.out.size()); }
int tb_fw_out(int index) { return exchange.out.at(size_t(index)); }
int tb_fw_dummy_bytes() { return int(exchange.dummy); }
int tb_fw_in_bytes() { return int(exchange.in.size()); }
void tb_fw_in(int index, int value) { exchange.in.at(size_t(index)) = uint8_t(value); }
int tb_fw_sleep_us() { return int(exchange.sleep_us); }

void tb_fw_answer(int transport_result) {
  std::lock_guard<std::mutex> lock(exchange.mutex);
  exchange.transport_result = transport_result;
  exchange.request = kNone;
  exchange.answered = true;
  exchange.changed.notify_all();
}

int tb_fw_result() { return exchange.result; }
long long tb_fw_value(int index) { return exchange.values[index]; }
const char *tb_fw_result_name(int code) { return result_name(code); }
}
