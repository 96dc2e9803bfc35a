#include <fnmatch.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include <vpi_user.h>

#define MAX_PATTERNS 64

struct watched {
    vpiHandle handle;
    char *name;
    int pattern;
    int first_seen;                     /* 0 until an unknown bit is seen */
    PLI_UINT64 first_time;
    char *first_value;
};

static char *patterns[MAX_PATTERNS + 1];             /* one more for the outputs */
static int pattern_matches[MAX_PATTERNS + 1];
static int pattern_count;
static int outputs_wanted;

static struct watched *watched;
static int watched_count;
static int watched_size;
static size_t prefix_length;            /* of the bench scope, stripped from names */

/* HELPERS */
static char *argument_string(vpiHandle arguments) {
    vpiHandle argument = arguments ? vpi_scan(arguments) : NULL;
    s_vpi_value value;
    if (!argument)
        return NULL;
    value.format = vpiStringVal;
    vpi_get_value(argument, &value);
    return strdup(value.value.str);
}

static void return_integer(vpiHandle call, int result) {
    s_vpi_value value;
    value.format = vpiIntVal;
    value.value.integer = result;
    vpi_put_value(call, &value, NULL, vpiNoDelay);
}

static PLI_INT32 integer_size(PLI_BYTE8 *unused) {
    (void)unused;
    return 32;
}

static PLI_UINT64 now(void) {
    s_vpi_time time;
    time.type = vpiSimTime;
    vpi_get_time(NULL, &time);
    return ((PLI_UINT64)time.high << 32) | time.low;
}

static const char *relative(const char *full) {
    return strlen(full) > prefix_length ? full + prefix_length : full;
}

static void watch(vpiHandle handle, int pattern) {
    if (watched_count == watched_size) {
        watched_size = watched_size ? 2 * watched_size : 256;
        watched = realloc(watched, sizeof(*watched) * (size_t)watched_size);
    }
    watched[watched_count].handle = handle;
    watched[watched_count].name = strdup(relative(vpi_get_str(vpiFullName, handle)));
    watched[watched_count].pattern = pattern;
    watched[watched_count].first_seen = 0;
    watched[watched_count].first_value = NULL;
    watched_count++;
    pattern_matches[pattern]++;
}

static void consider(vpiHandle handle) {
    const char *name = relative(vpi_get_str(vpiFullName, handle));
    for (int p = 0; p < pattern_count; p++) {
        if (fnmatch(patterns[p], name, 0) == 0) {
            watch(handle, p);
            return;
        }
    }
}

/* Arrays are watched word by word so that a report names the element. */
static void consider_items(vpiHandle scope, int kind) {
    vpiHandle items = vpi_iterate(kind, scope);
    vpiHandle item;
    while (items && (item = vpi_scan(items))) {
        if (kind == vpiNetArray || kind == vpiRegArray) {
            vpiHandle words = vpi_iterate(kind == vpiNetArray ? vpiNet : vpiReg, item);
            vpiHandle word;
            while (words && (word = vpi_scan(words)))
                consider(word);
        } else {
            consider(item);
        }
    }
}

static int copies;
static int copies_missed;

/* Every instance of a *_ctrl or tmr_register module is a copy of triplicated
   state and must have its state_q watched, whatever the instance is called. */
static void check_copy(vpiHandle scope, int watched_before) {
    const char *definition = vpi_get_str(vpiDefName, scope);
    size_t length = definition ? strlen(definition) : 0;
    int own_copy = length >= 5 && strcmp(definition + length - 5, "_ctrl") == 0;
    if (!own_copy && (!definition || strcmp(definition, "tmr_register") != 0))
        return;
    copies++;
    for (int i = watched_before; i < watched_count; i++) {
        const char *dot = strrchr(watched[i].name, '.');
        if (dot && strcmp(dot + 1, "state_q") == 0)
            return;
    }
    copies_missed++;
    vpi_printf("FAIL %s (%s) has no watched state_q\n", relative(vpi_get_str(vpiFullName, scope)), definition);
}

static void walk(vpiHandle scope) {
    static const int kinds[] = {vpiNet, vpiReg, vpiNetArray, vpiRegArray};
    int watched_before = watched_count;
    for (size_t k = 0; k < sizeof(kinds) / sizeof(kinds[0]); k++)
        consider_items(scope, kinds[k]);
    if (vpi_get(vpiType, scope) == vpiModule)
        check_copy(scope, watched_before);

    vpiHandle children = vpi_iterate(vpiInternalScope, scope);
    vpiHandle child;
    while (children && (child = vpi_scan(children))) {
        int type = vpi_get(vpiType, child);
        if (type == vpiModule || type == vpiGenScope)
            walk(child);
    }
}

/* PATTERN FILE */
static int load_patterns(const char *path) {
    FILE *file = fopen(path, "r");
    char line[512];
    if (!file) {
        vpi_printf("FAIL cannot read %s\n", path);
        return 0;
    }
    while (fgets(line, sizeof(line), file)) {
        char *hash = strchr(line, '#');
        char *word;
        if (hash)
            *hash = 0;
        word = strtok(line, " \t\r\n");
        if (!word)
            continue;
        if (strcmp(word, "outputs") == 0) {
            outputs_wanted = 1;
            continue;
        }
        if (pattern_count == MAX_PATTERNS) {
            vpi_printf("FAIL more than %d patterns in %s\n", MAX_PATTERNS, path);
            fclose(file);
            return 0;
        }
        patterns[pattern_count++] = strdup(word);
    }
    fclose(file);
    return 1;
}

/* $fourstate_collect(scope, pattern_file) returns the number of watched
   signals, or 0 when a pattern matches nothing. */
static PLI_INT32 collect(PLI_BYTE8 *unused) {
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    vpiHandle arguments = vpi_iterate(vpiArgument, call);
    char *scope_name = argument_string(arguments);
    char *path = argument_string(arguments);
    vpiHandle scope;
    int ok = 1;
    (void)unused;

    scope = scope_name ? vpi_handle_by_name(scope_name, NULL) : NULL;
    if (!scope || !path) {
        vpi_printf("FAIL scope %s not found\n", scope_name ? scope_name : "(none)");
        return_integer(call, 0);
        return 0;
    }
    if (!load_patterns(path)) {
        return_integer(call, 0);
        return 0;
    }
    {
        const char *full = vpi_get_str(vpiFullName, scope);
        const char *dot = strrchr(full, '.');
        prefix_length = dot ? (size_t)(dot - full) + 1 : 0;
    }

    /* outputs of the top scope */
    if (outputs_wanted) {
        vpiHandle ports = vpi_iterate(vpiPort, scope);
        vpiHandle port;
        int outputs = 0;
        patterns[pattern_count++] = strdup("(outputs)");
        while (ports && (port = vpi_scan(ports))) {
            if (vpi_get(vpiDirection, port) != vpiOutput)
                continue;
            vpiHandle net = vpi_handle_by_name(vpi_get_str(vpiName, port), scope);
            if (net) {
                watch(net, pattern_count - 1);
                outputs++;
            }
        }
        if (outputs == 0)
            vpi_printf("FAIL no output ports found on %s\n", scope_name);
    }

    walk(scope);

    vpi_printf("watch %d control copies, %d without state_q\n", copies, copies_missed);
    if (copies == 0 || copies_missed > 0)
        ok = 0;
    for (int p = 0; p < pattern_count; p++) {
        vpi_printf("watch %-40s %d signals\n", patterns[p], pattern_matches[p]);
        if (pattern_matches[p] == 0) {
            vpi_printf("FAIL pattern %s matches no signal\n", patterns[p]);
            ok = 0;
        }
    }
    return_integer(call, ok ? watched_count : 0);
    free(scope_name);
    free(path);
    return 0;
}

/* $fourstate_check() samples every watched signal and returns how many
   carry an X or Z bit now. */
static PLI_INT32 check(PLI_BYTE8 *unused) {
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    int unknown = 0;
    (void)unused;
    for (int i = 0; i < watched_count; i++) {
        s_vpi_value value;
        value.format = vpiBinStrVal;
        vpi_get_value(watched[i].handle, &value);
        if (strpbrk(value.value.str, "xXzZ") == NULL)
            continue;
        unknown++;
        if (!watched[i].first_seen) {
            watched[i].first_seen = 1;
            watched[i].first_time = now();
            watched[i].first_value = strdup(value.value.str);
        }
    }
    return_integer(call, unknown);
    return 0;
}

/* $fourstate_report(time_unit_fs) lists every signal that was ever unknown
   and returns their count. */
static PLI_INT32 report(PLI_BYTE8 *unused) {
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    int count = 0;
    (void)unused;
    for (int i = 0; i < watched_count; i++) {
        if (!watched[i].first_seen)
            continue;
        count++;
        vpi_printf("FAIL %s unknown from %.3f us, value %s\n", watched[i].name,
                   (double)watched[i].first_time / 1e9, watched[i].first_value);
    }
    return_integer(call, count);
    return 0;
}

/* $fourstate_plant(path) forces every bit of one signal to X. */
static PLI_INT32 plant(PLI_BYTE8 *unused) {
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    vpiHandle arguments = vpi_iterate(vpiArgument, call);
    char *path = argument_string(arguments);
    vpiHandle target = path ? vpi_handle_by_name(path, NULL) : NULL;
    (void)unused;
    if (!target) {
        vpi_printf("FAIL plant target %s not found\n", path ? path : "(none)");
        return_integer(call, 0);
        return 0;
    }
    {
        int size = vpi_get(vpiSize, target);
        char *bits = malloc((size_t)size + 1);
        s_vpi_value value;
        memset(bits, 'x', (size_t)size);
        bits[size] = 0;
        value.format = vpiBinStrVal;
        value.value.str = bits;
        vpi_put_value(target, &value, NULL, vpiForceFlag);
        free(bits);
    }
    vpi_printf("planted X on %s\n", path);
    return_integer(call, 1);
    free(path);
    return 0;
}

/* $fourstate_clear(scope, definition, array) writes zero to every word of
   the named array in every instance of one module below the scope and
   returns the number of instances. */
static int cleared;

static void clear_below(vpiHandle scope, const char *definition, const char *array) {
    const char *name = vpi_get_str(vpiDefName, scope);
    if (vpi_get(vpiType, scope) == vpiModule && name && strcmp(name, definition) == 0) {
        vpiHandle memory = vpi_handle_by_name((PLI_BYTE8 *)array, scope);
        vpiHandle words = memory ? vpi_iterate(vpiMemoryWord, memory) : NULL;
        vpiHandle word;
        s_vpi_value value;
        value.format = vpiIntVal;
        value.value.integer = 0;
        while (words && (word = vpi_scan(words)))
            vpi_put_value(word, &value, NULL, vpiNoDelay);
        if (memory)
            cleared++;
        return;
    }
    vpiHandle children = vpi_iterate(vpiInternalScope, scope);
    vpiHandle child;
    while (children && (child = vpi_scan(children))) {
        int type = vpi_get(vpiType, child);
        if (type == vpiModule || type == vpiGenScope)
            clear_below(child, definition, array);
    }
}

static PLI_INT32 clear(PLI_BYTE8 *unused) {
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    vpiHandle arguments = vpi_iterate(vpiArgument, call);
    char *scope_name = argument_string(arguments);
    char *definition = argument_string(arguments);
    char *array = argument_string(arguments);
    vpiHandle scope = scope_name ? vpi_handle_by_name(scope_name, NULL) : NULL;
    (void)unused;
    cleared = 0;
    if (scope && definition && array)
        clear_below(scope, definition, array);
    return_integer(call, cleared);
    free(scope_name);
    free(definition);
    free(array);
    return 0;
}

/* REGISTRATION */
static void define(const char *name, PLI_INT32 (*routine)(PLI_BYTE8 *)) {
    s_vpi_systf_data task;
    memset(&task, 0, sizeof(task));
    task.type = vpiSysFunc;
    task.sysfunctype = vpiIntFunc;
    task.tfname = (PLI_BYTE8 *)name;
    task.calltf = routine;
    task.sizetf = integer_size;
    vpi_register_systf(&task);
}

static void register_functions(void) {
    define("$fourstate_collect", collect);
    define("$fourstate_check", check);
    define("$fourstate_report", report);
    define("$fourstate_plant", plant);
    define("$fourstate_clear", clear);
}

void (*vlog_startup_routines[])(void) = {register_functions, NULL};
