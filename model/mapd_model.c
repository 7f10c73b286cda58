/* MAPD reference model */
#include <stdlib.h>
#include <string.h>

#include "mapd_model.h"

struct epoch {
    struct mapd_taps taps;
    int level[2][32];
};

struct model_state {
    int symbols;
    int *received[2];
    int *neighbor[2][2];
    int *cancelled[2];
    int *llr[2];
    int *decision[2];
    struct epoch *epochs;
};

/* Shift right, rounding toward minus infinity */
static long floor_shift(long value, int amount)
{
    if (value >= 0)
        return value >> amount;
    return -((-value - 1) >> amount) - 1;
}

static int saturate(long value, int bits)
{
    long high = (1L << (bits - 1)) - 1;
    long low = -(1L << (bits - 1));

    if (value > high)
        return (int)high;
    if (value < low)
        return (int)low;
    return (int)value;
}

static int signed8(int value)
{
    value &= 255;
    return value >= 128 ? value - 256 : value;
}

static int modmin(int a, int b)
{
    return signed8(a - b) <= 0 ? a : b;
}

static int tree_minimum(const int *metric)
{
    int node[16];
    int width;
    int i;

    memcpy(node, metric, sizeof node);
    for (width = 16; width > 1; width /= 2)
        for (i = 0; i < width / 2; i++)
            node[i] = modmin(node[2 * i], node[2 * i + 1]);
    return node[0];
}

int mapd_block_pairs(int pair_count)
{
    int symbols = 2 * pair_count;

    if (symbols < MAPD_DECIDED + MAPD_TAIL_SYMBOLS)
        return 0;
    return (symbols - MAPD_DECIDED - MAPD_TAIL_SYMBOLS) / MAPD_DECIDED + 1;
}

int mapd_output_lines(int pair_count)
{
    return mapd_block_pairs(pair_count) * MAPD_DECIDED / 2;
}

static int epoch_of_pair(int pair)
{
    return pair < MAPD_LAG ? 0 : pair - MAPD_LAG + 1;
}

static void schedule(const struct mapd_config *config, int pair, int *step, int *freeze)
{
    int control = config->control;
    int i;

    *step = config->step & 15;
    for (i = 0; i < config->change_count; i++) {
        if (config->changes[i].pair <= pair) {
            *step = config->changes[i].step & 15;
            control = config->changes[i].control;
        }
    }
    *freeze = control & 1;
}

static void build_levels(struct epoch *epoch)
{
    int dimension;
    int j;
    int m;

    for (dimension = 0; dimension < 2; dimension++) {
        for (j = 0; j < 32; j++) {
            long sum = 0;

            for (m = 0; m < MAPD_ISI_TAPS; m++) {
                int bit = (j >> (4 - m)) & 1;

                sum += bit ? -epoch->taps.isi[dimension][m] : epoch->taps.isi[dimension][m];
            }
            epoch->level[dimension][j] = saturate(floor_shift(sum, 4), 8);
        }
    }
}

/* Neighbor decision d in {-1, 0, +1}, absent before symbol 0 */
static int neighbor_value(const struct model_state *state, int neighbor, int dimension, int t)
{
    if (t < 0)
        return 0;
    return state->neighbor[neighbor][dimension][t];
}

static void cancel_symbol(struct model_state *state, int t)
{
    const struct mapd_taps *taps = &state->epochs[epoch_of_pair(t / MAPD_DECIDED)].taps;
    long leakage_i = 0;
    long leakage_q = 0;
    int n;
    int k;

    for (n = 0; n < 2; n++) {
        for (k = -1; k <= 1; k++) {
            int cr = taps->ici[n][2 * (k + 1)];
            int ci = taps->ici[n][2 * (k + 1) + 1];
            int d_i = neighbor_value(state, n, MAPD_I, t + k);
            int d_q = neighbor_value(state, n, MAPD_Q, t + k);

            leakage_i += (long)cr * d_i - (long)ci * d_q;
            leakage_q += (long)cr * d_q + (long)ci * d_i;
        }
    }
    state->cancelled[MAPD_I][t] = saturate(state->received[MAPD_I][t] - floor_shift(leakage_i, 2), 10);
    state->cancelled[MAPD_Q][t] = saturate(state->received[MAPD_Q][t] - floor_shift(leakage_q, 2), 10);
}

static void detect_block(const int sample[MAPD_BLOCK_STEPS], const int level[32], int llr[MAPD_DECIDED])
{
    int metric[MAPD_BLOCK_STEPS][32];
    int alpha[MAPD_BLOCK_STEPS][16];
    int beta[MAPD_BLOCK_STEPS + 1][16];
    int first = MAPD_WARMUP;
    int last = MAPD_WARMUP + MAPD_DECIDED - 1;
    int k;
    int s;
    int j;

    /* Branch metrics */
    for (k = 0; k < MAPD_BLOCK_STEPS; k++) {
        int scaled = (int)floor_shift(sample[k], 2);

        for (j = 0; j < 32; j++) {
            int distance = abs(scaled - level[j]);

            metric[k][j] = distance < 15 ? distance : 15;
        }
    }

    /* Forward recursion */
    for (s = 0; s < 16; s++)
        alpha[0][s] = 0;
    for (k = 0; k < last; k++) {
        for (s = 0; s < 16; s++) {
            int from = (s & 7) << 1;
            int zero = (alpha[k][from] + metric[k][s << 1]) & 255;
            int one = (alpha[k][from | 1] + metric[k][(s << 1) | 1]) & 255;

            alpha[k + 1][s] = modmin(zero, one);
        }
    }

    /* Backward recursion */
    for (s = 0; s < 16; s++)
        beta[MAPD_BLOCK_STEPS][s] = 0;
    for (k = MAPD_BLOCK_STEPS - 1; k >= first; k--) {
        for (s = 0; s < 16; s++) {
            int zero = (beta[k + 1][s >> 1] + metric[k][s]) & 255;
            int one = (beta[k + 1][8 | (s >> 1)] + metric[k][16 | s]) & 255;

            beta[k][s] = modmin(zero, one);
        }
    }

    /* LLR of each decided step */
    for (k = first; k <= last; k++) {
        int sum[32];
        int difference;

        for (j = 0; j < 32; j++)
            sum[j] = (alpha[k][j & 15] + metric[k][j] + beta[k + 1][j >> 1]) & 255;
        difference = signed8(tree_minimum(&sum[16]) - tree_minimum(&sum[0]));
        if (difference < -32)
            difference = -32;
        if (difference > 31)
            difference = 31;
        llr[k - first] = difference;
    }
}

static void update_taps(const struct model_state *state, const struct mapd_config *config, int pair,
                        struct epoch *next)
{
    const struct mapd_taps *taps = &state->epochs[pair].taps;
    long error[2][MAPD_WINDOW];
    long gradient_isi[2][MAPD_ISI_TAPS] = {{0}};
    long gradient_ici[2][MAPD_ICI_TAPS] = {{0}};
    int start = MAPD_DECIDED * pair + MAPD_DECIDED - MAPD_WINDOW;
    int step;
    int freeze;
    int dimension;
    int i;
    int m;
    int n;
    int k;

    /* Errors against the current ISI and ICI taps */
    for (i = 0; i < MAPD_WINDOW; i++) {
        int t = start + i;
        long estimate_i = 0;
        long estimate_q = 0;

        for (m = 0; m < MAPD_ISI_TAPS; m++) {
            estimate_i += (long)taps->isi[MAPD_I][m] * state->decision[MAPD_I][t - m];
            estimate_q += (long)taps->isi[MAPD_Q][m] * state->decision[MAPD_Q][t - m];
        }
        for (n = 0; n < 2; n++) {
            for (k = -1; k <= 1; k++) {
                int cr = taps->ici[n][2 * (k + 1)];
                int ci = taps->ici[n][2 * (k + 1) + 1];
                int d_i = neighbor_value(state, n, MAPD_I, t + k);
                int d_q = neighbor_value(state, n, MAPD_Q, t + k);

                estimate_i += (long)cr * d_i - (long)ci * d_q;
                estimate_q += (long)cr * d_q + (long)ci * d_i;
            }
        }
        error[MAPD_I][i] = 4L * state->received[MAPD_I][t] - estimate_i;
        error[MAPD_Q][i] = 4L * state->received[MAPD_Q][t] - estimate_q;
    }

    /* Correlate with own decisions */
    for (dimension = 0; dimension < 2; dimension++)
        for (m = 0; m < MAPD_ISI_TAPS; m++)
            for (i = 0; i < MAPD_WINDOW; i++)
                gradient_isi[dimension][m] += error[dimension][i] * state->decision[dimension][start + i - m];

    /* Correlate with neighbor decisions */
    for (n = 0; n < 2; n++) {
        for (k = -1; k <= 1; k++) {
            for (i = 0; i < MAPD_WINDOW; i++) {
                int t = start + i;
                int d_i = neighbor_value(state, n, MAPD_I, t + k);
                int d_q = neighbor_value(state, n, MAPD_Q, t + k);

                gradient_ici[n][2 * (k + 1)] += error[MAPD_I][i] * d_i + error[MAPD_Q][i] * d_q;
                gradient_ici[n][2 * (k + 1) + 1] += error[MAPD_Q][i] * d_i - error[MAPD_I][i] * d_q;
            }
        }
    }

    /* Apply the step unless frozen */
    next->taps = *taps;
    schedule(config, pair, &step, &freeze);
    if (!freeze) {
        for (dimension = 0; dimension < 2; dimension++)
            for (m = 0; m < MAPD_ISI_TAPS; m++)
                next->taps.isi[dimension][m] =
                    saturate(taps->isi[dimension][m] + floor_shift(gradient_isi[dimension][m], step), 12);
        for (n = 0; n < 2; n++)
            for (i = 0; i < MAPD_ICI_TAPS; i++)
                next->taps.ici[n][i] = saturate(taps->ici[n][i] + floor_shift(gradient_ici[n][i], step), 12);
    }
    build_levels(next);
}

/* An LLR leaves in -31 to +31 (release 1.4): the decoder behind llr_data codes
   a sign and a 5-bit magnitude. The lanes' own LLRs keep -32. */
static int clamp_output(int llr)
{
    return llr < -31 ? -31 : llr;
}

static void free_state(struct model_state *state)
{
    int a;
    int b;

    for (a = 0; a < 2; a++) {
        free(state->received[a]);
        free(state->cancelled[a]);
        free(state->llr[a]);
        free(state->decision[a]);
        for (b = 0; b < 2; b++)
            free(state->neighbor[a][b]);
    }
    free(state->epochs);
}

static int allocate_state(struct model_state *state, int symbols, int block_pairs)
{
    size_t size = (size_t)(symbols > 0 ? symbols : 1) * sizeof(int);
    int failed = 0;
    int a;
    int b;

    memset(state, 0, sizeof *state);
    state->symbols = symbols;
    for (a = 0; a < 2; a++) {
        state->received[a] = malloc(size);
        state->cancelled[a] = malloc(size);
        state->llr[a] = malloc(size);
        state->decision[a] = malloc(size);
        failed |= !state->received[a] || !state->cancelled[a] || !state->llr[a] || !state->decision[a];
        for (b = 0; b < 2; b++) {
            state->neighbor[a][b] = malloc(size);
            failed |= !state->neighbor[a][b];
        }
    }
    state->epochs = malloc((size_t)(block_pairs + 1) * sizeof *state->epochs);
    failed |= !state->epochs;
    if (failed)
        free_state(state);
    return failed ? -1 : 0;
}

int mapd_run(const struct mapd_config *config, const struct mapd_pair *input, int pair_count,
             uint32_t *llr_words, struct mapd_result *result)
{
    struct model_state state;
    int block_pairs = mapd_block_pairs(pair_count);
    int next_cancelled = 0;
    int block[MAPD_BLOCK_STEPS];
    int llr[MAPD_DECIDED];
    int c;
    int b;

    if (allocate_state(&state, 2 * pair_count, block_pairs) != 0)
        return -1;
    memset(result, 0, sizeof *result);

    /* Unpack samples and neighbor decisions by symbol */
    for (c = 0; c < pair_count; c++) {
        int slot;
        int dimension;
        int n;

        for (slot = 0; slot < 2; slot++) {
            int t = 2 * c + slot;

            for (dimension = 0; dimension < 2; dimension++) {
                int bit = 2 * slot + dimension;

                state.received[dimension][t] = input[c].sample[slot][dimension];
                for (n = 0; n < 2; n++) {
                    int value = (input[c].decision[n] >> bit) & 1 ? -1 : 1;

                    state.neighbor[n][dimension][t] = input[c].valid[n] ? value : 0;
                }
            }
        }
    }

    /* Build epoch 0 from the seeds */
    state.epochs[0].taps = config->seeds;
    build_levels(&state.epochs[0]);

    for (b = 0; b < block_pairs; b++) {
        int first = MAPD_DECIDED * b;
        int dimension;
        int s;
        int i;

        /* Cancel up to the last warm-up symbol of this pair */
        while (next_cancelled <= first + MAPD_DECIDED + MAPD_WARMUP - 1) {
            cancel_symbol(&state, next_cancelled);
            next_cancelled++;
        }

        /* Detect the I and Q blocks */
        for (dimension = 0; dimension < 2; dimension++) {
            const struct epoch *epoch = &state.epochs[epoch_of_pair(b)];

            for (s = 0; s < MAPD_BLOCK_STEPS; s++) {
                int t = first - MAPD_WARMUP + s;

                block[s] = t < 0 ? 0 : state.cancelled[dimension][t];
            }
            detect_block(block, epoch->level[dimension], llr);
            for (i = 0; i < MAPD_DECIDED; i++) {
                state.llr[dimension][first + i] = llr[i];
                state.decision[dimension][first + i] = llr[i] < 0 ? -1 : 1;
            }
            result->lane_blocks[(2 * b + dimension) % MAPD_LANES]++;
        }

        /* Make epoch b + 1 */
        update_taps(&state, config, b, &state.epochs[b + 1]);

        /* Pack two symbols per output word */
        for (i = 0; i < MAPD_DECIDED / 2; i++) {
            int t = first + 2 * i;
            uint32_t word = 0;
            int slot;

            for (slot = 0; slot < 2; slot++) {
                word |= (uint32_t)(clamp_output(state.llr[MAPD_I][t + slot]) & 63) << (12 * slot);
                word |= (uint32_t)(clamp_output(state.llr[MAPD_Q][t + slot]) & 63) << (12 * slot + 6);
            }
            llr_words[b * (MAPD_DECIDED / 2) + i] = word;
        }
    }

    result->block_pairs = block_pairs;
    result->lines = block_pairs * (MAPD_DECIDED / 2);
    result->epochs = block_pairs;
    result->final_taps = state.epochs[block_pairs].taps;
    free_state(&state);
    return 0;
}

uint64_t mapd_pack_pair(const struct mapd_pair *pair)
{
    uint64_t word = 0;
    int slot;
    int dimension;

    for (slot = 0; slot < 2; slot++)
        for (dimension = 0; dimension < 2; dimension++)
            word |= (uint64_t)(pair->sample[slot][dimension] & 1023) << (20 * slot + 10 * dimension);
    word |= (uint64_t)(pair->decision[MAPD_LEFT] & 15) << 40;
    word |= (uint64_t)(pair->valid[MAPD_LEFT] & 1) << 44;
    word |= (uint64_t)(pair->decision[MAPD_RIGHT] & 15) << 45;
    word |= (uint64_t)(pair->valid[MAPD_RIGHT] & 1) << 49;
    return word;
}

void mapd_unpack_pair(uint64_t word, struct mapd_pair *pair)
{
    int slot;
    int dimension;

    for (slot = 0; slot < 2; slot++) {
        for (dimension = 0; dimension < 2; dimension++) {
            int value = (int)((word >> (20 * slot + 10 * dimension)) & 1023);

            pair->sample[slot][dimension] = value >= 512 ? value - 1024 : value;
        }
    }
    pair->decision[MAPD_LEFT] = (int)((word >> 40) & 15);
    pair->valid[MAPD_LEFT] = (int)((word >> 44) & 1);
    pair->decision[MAPD_RIGHT] = (int)((word >> 45) & 15);
    pair->valid[MAPD_RIGHT] = (int)((word >> 49) & 1);
}

uint32_t mapd_pack_change(const struct mapd_change *change)
{
    return (uint32_t)(change->pair & 0xffff) << 16 | (uint32_t)(change->step & 255) << 8 |
           (uint32_t)(change->control & 255);
}

void mapd_unpack_change(uint32_t word, struct mapd_change *change)
{
    change->pair = (int)(word >> 16);
    change->step = (int)((word >> 8) & 255);
    change->control = (int)(word & 255);
}

int mapd_llr_field(uint32_t word, int slot, int dimension)
{
    int value = (int)((word >> (12 * slot + 6 * dimension)) & 63);

    return value >= 32 ? value - 64 : value;
}
