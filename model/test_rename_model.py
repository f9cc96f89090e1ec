import copy
import random
import unittest
from collections import deque

from rename_model import (
    ADDR_CHECKPOINT_LIMIT, ADDR_CONTROL, ADDR_STALL_DISPATCH, ADDR_STALL_TAGS, ADDR_STATUS,
    CLASSES, INTEGER, NUM_CHECKPOINTS, OKAY, RESET_ENTRY, SLOTS, SLVERR, TAGS, VECTOR,
    Dispatch, Entry, Group, ModelError, ObservedTags, RenameModel, RetireSlot, Slot,
    instruction, register, register_class, retirement,
)


def x(index):
    return register(INTEGER, index)


def v(index):
    return register(VECTOR, index)


def accept(model, group):
    model.decode(group)
    model.clock()


def settle(model, cycles=1):
    for _ in range(cycles):
        model.clock()


def dispatch_next(model):
    expected = model.peek_dispatch()
    errors = model.check_dispatch(expected)
    if errors:
        raise AssertionError(errors)
    return expected


def rename(model, group):
    accept(model, group)
    settle(model)
    return dispatch_next(model)


def commit(reg, tag, free_tag, zero=0):
    return RetireSlot(valid=True, reg=reg, tag=tag, zero=zero, free_tag=free_tag)


def squash(reg, free_tag):
    return RetireSlot(valid=True, squash=True, reg=reg, free_tag=free_tag)


def write_limit(model, limit):
    model.axi_write(ADDR_CHECKPOINT_LIMIT, limit)
    settle(model, 2)


def write_control(model, control):
    model.axi_write(ADDR_CONTROL, control)
    settle(model, 2)


# RESET
class ResetTest(unittest.TestCase):
    def test_maps_and_free_lists(self):
        model = RenameModel()
        self.assertEqual(model.speculative, [RESET_ENTRY] * 64)
        self.assertEqual(model.committed, [RESET_ENTRY] * 64)
        for tag_class in range(CLASSES):
            self.assertEqual(model.free_tags(tag_class), list(range(1, TAGS)))
        self.assertEqual(model.live_checkpoints(), [])

    def test_core_reset_keeps_configuration(self):
        model = RenameModel()
        write_limit(model, 5)
        write_control(model, 0)
        rename(model, Group.of(instruction(dst=x(3)), checkpoint=True))
        accept(model, Group.of(instruction(dst=x(4))))
        model.reset_core()
        self.assertEqual(model.speculative, [RESET_ENTRY] * 64)
        self.assertEqual(model.live_checkpoints(), [])
        self.assertIsNone(model.peek_dispatch())
        self.assertEqual(model.axi_read(ADDR_CHECKPOINT_LIMIT), (5, OKAY))
        self.assertEqual(model.axi_read(ADDR_CONTROL), (0, OKAY))


# RENAMING
class RenamingTest(unittest.TestCase):
    def test_lowest_free_tags_of_each_class(self):
        model = RenameModel()
        out = rename(model, Group.of(instruction(dst=x(1)), instruction(dst=v(1)),
                                     instruction(dst=x(2))))
        self.assertEqual(out.dst_tag[:3], [1, 1, 2])
        self.assertEqual(model.speculative[x(2)], Entry(0, 2))
        self.assertEqual(model.speculative[v(1)], Entry(0, 1))

    def test_source_sees_earlier_slot_destination(self):
        model = RenameModel()
        rename(model, Group.of(instruction(dst=x(7))))
        out = rename(model, Group.of(instruction(dst=x(7)), instruction(dst=x(8), sources=[x(7)])))
        self.assertEqual(out.dst_tag[0], 2)
        self.assertEqual(out.src_tag[3], 2)
        self.assertEqual(out.src_zero[3], 0)

    def test_source_naming_own_destination_sees_mapping_before(self):
        model = RenameModel()
        rename(model, Group.of(instruction(dst=x(7))))
        out = rename(model, Group.of(instruction(dst=x(7), sources=[x(9), x(7)]),
                                     instruction(dst=x(7), sources=[None, None, x(7)])))
        self.assertEqual(out.src_tag[0:3], [0, 1, 0])
        self.assertEqual(out.src_zero[0:3], [1, 0, 0])
        self.assertEqual(out.src_tag[5], 2)
        self.assertEqual(out.dst_tag[:2], [2, 3])

    def test_old_tag_is_the_entry_before_the_slot(self):
        model = RenameModel()
        out = rename(model, Group.of(instruction(dst=v(4)), instruction(dst=v(4)),
                                     instruction(dst=v(4))))
        self.assertEqual(out.old_tag[:3], [0, 1, 2])

    def test_highest_slot_wins(self):
        model = RenameModel()
        out = rename(model, Group.of(instruction(dst=x(5)), instruction(dst=x(6)),
                                     instruction(dst=x(5)), instruction(dst=x(5), zero=True),
                                     instruction(dst=x(6))))
        self.assertEqual(model.speculative[x(5)], RESET_ENTRY)
        self.assertEqual(model.speculative[x(6)], Entry(0, out.dst_tag[4]))

    def test_invalid_fields_are_ignored_and_zero(self):
        model = RenameModel()
        rename(model, Group.of(instruction(dst=x(1))))
        garbage = Slot(valid=False, src_valid=[True] * 3, src_reg=[x(1)] * 3, dst_valid=True,
                       dst_reg=x(1), zero_idiom=True, move_idiom=True)
        partial = instruction(sources=[x(1)])
        partial.src_reg[1] = x(1)
        out = rename(model, Group.of(garbage, partial))
        self.assertEqual(out.slot_valid[:2], [0, 1])
        self.assertEqual(out.src_tag[:6], [0, 0, 0, 1, 0, 0])
        self.assertEqual(out.dst_valid[:2], [0, 0])
        self.assertEqual(out.zero_idiom[0], 0)
        self.assertEqual(model.speculative[x(1)], Entry(0, 1))
        self.assertEqual(len(model.free_tags(INTEGER)), TAGS - 2)

    def test_empty_group_is_renamed_and_takes_checkpoint(self):
        model = RenameModel()
        out = rename(model, Group.of(checkpoint=True))
        self.assertEqual(out.slot_valid, [0] * SLOTS)
        self.assertEqual((out.checkpoint, out.checkpoint_id), (1, 0))
        self.assertEqual(model.live_checkpoints(), [0])


# IDIOMS
class IdiomTest(unittest.TestCase):
    def test_zero_idiom_takes_zero_entry_and_no_tag(self):
        model = RenameModel()
        out = rename(model, Group.of(instruction(dst=x(2), zero=True),
                                     instruction(dst=x(3), sources=[x(2)])))
        self.assertEqual((out.zero_idiom[0], out.dst_tag[0], out.dst_valid[0]), (1, 0, 1))
        self.assertEqual((out.src_tag[3], out.src_zero[3]), (0, 1))
        self.assertEqual(out.dst_tag[1], 1)

    def test_move_idiom_is_marked_and_takes_a_tag(self):
        model = RenameModel()
        out = rename(model, Group.of(instruction(dst=x(2), sources=[x(1)], move=True)))
        self.assertEqual((out.move_idiom[0], out.dst_tag[0]), (1, 1))

    def test_zero_wins_over_move(self):
        model = RenameModel()
        out = rename(model, Group.of(instruction(dst=x(2), zero=True, move=True)))
        self.assertEqual((out.zero_idiom[0], out.move_idiom[0], out.dst_tag[0]), (1, 0, 0))

    def test_disabled_zero_idiom_takes_a_tag_and_lets_move_through(self):
        model = RenameModel()
        write_control(model, 0x2)
        out = rename(model, Group.of(instruction(dst=x(2), zero=True, move=True)))
        self.assertEqual((out.zero_idiom[0], out.move_idiom[0], out.dst_tag[0]), (0, 1, 1))

    def test_disabled_move_idiom_is_not_marked(self):
        model = RenameModel()
        write_control(model, 0x1)
        out = rename(model, Group.of(instruction(dst=x(2), move=True)))
        self.assertEqual((out.move_idiom[0], out.dst_tag[0]), (0, 1))

    def test_hints_without_destination_are_ignored(self):
        model = RenameModel()
        out = rename(model, Group.of(instruction(sources=[x(1)], zero=True),
                                     instruction(sources=[x(1)], move=True)))
        self.assertEqual(out.zero_idiom[:2], [0, 0])
        self.assertEqual(out.move_idiom[:2], [0, 0])
        self.assertEqual(out.dst_valid[:2], [0, 0])

    def test_enables_reach_stage_a_two_cycles_after_the_write(self):
        model = RenameModel()
        hinted = Group.of(instruction(dst=x(2), zero=True))
        accept(model, hinted)
        model.axi_write(ADDR_CONTROL, 0)
        accept(model, hinted)
        accept(model, hinted)
        settle(model)
        self.assertEqual([dispatch_next(model).zero_idiom[0] for _ in range(3)], [1, 1, 0])


# CHECKPOINTS
class CheckpointTest(unittest.TestCase):
    def test_ids_are_circular(self):
        model = RenameModel()
        ids = []
        for _ in range(NUM_CHECKPOINTS + 5):
            ids.append(rename(model, Group.of(checkpoint=True)).checkpoint_id)
            model.retire([], release=True)
        self.assertEqual(ids, list(range(NUM_CHECKPOINTS)) + list(range(5)))

    def test_checkpoint_holds_map_after_the_group(self):
        model = RenameModel()
        rename(model, Group.of(instruction(dst=x(1)), instruction(dst=x(1)), checkpoint=True))
        rename(model, Group.of(instruction(dst=x(1))))
        model.flush(checkpoint=0)
        settle(model)
        self.assertEqual(model.speculative[x(1)], Entry(0, 2))

    def test_release_frees_the_oldest(self):
        model = RenameModel()
        for _ in range(3):
            rename(model, Group.of(checkpoint=True))
        model.retire([], release=True)
        settle(model)
        self.assertEqual(model.live_checkpoints(), [1, 2])

    def test_release_with_none_live_is_ignored(self):
        model = RenameModel()
        model.retire([], release=True)
        settle(model)
        self.assertEqual(model.live_checkpoints(), [])
        self.assertEqual(rename(model, Group.of(checkpoint=True)).checkpoint_id, 0)

    def test_checkpoint_over_the_limit_is_reported(self):
        model = RenameModel()
        for _ in range(NUM_CHECKPOINTS):
            rename(model, Group.of(checkpoint=True))
        accept(model, Group.of(checkpoint=True))
        settle(model)
        errors = model.check_dispatch(model.peek_dispatch())
        self.assertEqual(len(errors), 1)
        self.assertIn(f"{NUM_CHECKPOINTS} live", errors[0])

    def test_lowering_the_limit_keeps_live_checkpoints(self):
        model = RenameModel()
        for _ in range(6):
            rename(model, Group.of(checkpoint=True))
        write_limit(model, 4)
        self.assertEqual(model.live_checkpoints(), [0, 1, 2, 3, 4, 5])
        self.assertEqual(model.axi_read(ADDR_STATUS), ((NUM_CHECKPOINTS << 8) | 6, OKAY))
        accept(model, Group.of(checkpoint=True))
        settle(model)
        self.assertIn("limit at 4", model.check_dispatch(model.peek_dispatch())[0])


# RETIRE
class RetireTest(unittest.TestCase):
    def test_commit_writes_committed_map_and_frees(self):
        model = RenameModel()
        out = rename(model, Group.of(instruction(dst=x(5)), instruction(dst=x(6), zero=True)))
        model.retire(retirement(Group.of(instruction(dst=x(5)), instruction(dst=x(6), zero=True)), out))
        settle(model)
        self.assertEqual(model.committed[x(5)], Entry(0, 1))
        self.assertEqual(model.committed[x(6)], RESET_ENTRY)

        model.retire([commit(x(5), 7, free_tag=1)])
        settle(model)
        self.assertEqual(model.committed[x(5)], Entry(0, 7))
        self.assertIn(1, model.free_tags(INTEGER))

    def test_highest_commit_slot_wins(self):
        model = RenameModel()
        rename(model, Group.of(*[instruction(dst=x(5)) for _ in range(3)]))
        model.retire([commit(x(5), 1, 0), commit(x(5), 3, 2), commit(x(5), 2, 1)])
        settle(model)
        self.assertEqual(model.committed[x(5)], Entry(0, 2))

    def test_squash_only_frees(self):
        model = RenameModel()
        rename(model, Group.of(instruction(dst=v(2))))
        model.retire([squash(v(2), 1)])
        settle(model)
        self.assertEqual(model.committed[v(2)], RESET_ENTRY)
        self.assertEqual(model.free_tags(VECTOR), list(range(1, TAGS)))

    def test_free_of_tag_zero_is_dropped(self):
        model = RenameModel()
        model.retire([commit(x(5), 0, 0, zero=1), squash(v(1), 0)])
        settle(model)
        self.assertNotIn(0, model.free_tags(INTEGER))
        self.assertNotIn(0, model.free_tags(VECTOR))

    def test_freed_class_comes_from_the_register(self):
        model = RenameModel()
        rename(model, Group.of(instruction(dst=x(2)), instruction(dst=v(2))))
        model.retire([squash(v(2), 1)])
        settle(model)
        self.assertIn(1, model.free_tags(VECTOR))
        self.assertNotIn(1, model.free_tags(INTEGER))

    def test_double_free_is_a_back_end_error(self):
        model = RenameModel()
        model.retire([squash(x(2), 9)])
        with self.assertRaises(ModelError):
            settle(model)

    def test_freed_tag_waits_three_cycles(self):
        model = RenameModel()
        rename(model, Group.of(instruction(dst=x(1))))
        model.retire([squash(x(1), 1)])
        freed = model.cycle
        accept(model, Group.of(instruction(dst=x(2))))
        accept(model, Group.of(instruction(dst=x(3))))
        accept(model, Group.of(instruction(dst=x(4))))
        settle(model)
        renamed_in = [freed + 1, freed + 2, freed + 3]
        tags = [dispatch_next(model).dst_tag[0] for _ in renamed_in]
        self.assertEqual(tags, [2, 3, 1])


# FLUSH
class FlushTest(unittest.TestCase):
    def setUp(self):
        self.model = RenameModel()
        rename(self.model, Group.of(instruction(dst=x(1)), checkpoint=True))
        rename(self.model, Group.of(instruction(dst=x(1)), checkpoint=True))
        rename(self.model, Group.of(instruction(dst=x(1)), checkpoint=True))

    def test_checkpoint_restore(self):
        model = self.model
        model.flush(checkpoint=1)
        settle(model)
        self.assertEqual(model.speculative[x(1)], Entry(0, 2))
        self.assertEqual(model.live_checkpoints(), [0, 1])
        self.assertEqual(rename(model, Group.of(checkpoint=True)).checkpoint_id, 2)

    def test_committed_restore(self):
        model = self.model
        model.retire([commit(x(1), 1, 0)])
        settle(model)
        model.flush(committed=True, checkpoint=1)
        settle(model)
        self.assertEqual(model.speculative[x(1)], Entry(0, 1))
        self.assertEqual(model.live_checkpoints(), [])

    def test_checkpoint_not_live_restores_committed(self):
        model = self.model
        model.flush(checkpoint=7)
        settle(model)
        self.assertEqual(model.speculative[x(1)], RESET_ENTRY)
        self.assertEqual(model.live_checkpoints(), [])

    def test_checkpoint_out_of_range_restores_committed(self):
        for checkpoint in (NUM_CHECKPOINTS, 31):
            model = RenameModel()
            rename(model, Group.of(instruction(dst=x(1)), checkpoint=True))
            model.flush(checkpoint=checkpoint)
            settle(model)
            self.assertEqual(model.speculative[x(1)], RESET_ENTRY)
            self.assertEqual(model.live_checkpoints(), [])

    def test_flush_naming_a_released_checkpoint(self):
        model = self.model
        model.retire([], release=True)
        settle(model)
        model.flush(checkpoint=0)
        settle(model)
        self.assertEqual(model.speculative[x(1)], RESET_ENTRY)
        self.assertEqual(model.live_checkpoints(), [])

    def test_release_in_the_flush_cycle_applies_first(self):
        model = self.model
        model.retire([], release=True)
        model.flush(checkpoint=0)
        settle(model)
        self.assertEqual(model.speculative[x(1)], RESET_ENTRY)
        self.assertEqual(model.live_checkpoints(), [])

    def test_committed_flush_with_same_cycle_commit_and_release(self):
        model = RenameModel()
        first = Group.of(instruction(dst=x(5)))
        model.retire(retirement(first, rename(model, first)))
        settle(model)
        second = Group.of(instruction(dst=x(5)), checkpoint=True)
        out = rename(model, second)
        self.assertEqual((out.dst_tag[0], out.old_tag[0]), (2, 1))

        model.retire(retirement(second, out), release=True)
        model.flush(committed=True)
        flush_cycle = model.cycle
        settle(model)
        self.assertEqual(model.speculative[x(5)], Entry(0, 2))
        self.assertEqual(model.committed[x(5)], Entry(0, 2))
        self.assertEqual(model.live_checkpoints(), [])
        self.assertEqual(model.axi_read(ADDR_STATUS), (NUM_CHECKPOINTS << 8, OKAY))
        self.assertEqual(model.free[INTEGER].freed_at[1], flush_cycle)

        out = rename(model, Group.of(instruction(dst=x(6), sources=[x(5)])))
        self.assertEqual((out.src_tag[0], out.src_zero[0]), (2, 0))
        self.assertEqual(out.dst_tag[0], 3)

    def test_group_in_d_and_group_on_the_port_are_dropped(self):
        model = RenameModel()
        accept(model, Group.of(instruction(dst=x(1)), checkpoint=True))
        model.decode(Group.of(instruction(dst=x(2)), checkpoint=True))
        model.flush(committed=True)
        settle(model, 3)
        self.assertIsNone(model.peek_dispatch())
        self.assertEqual(model.live_checkpoints(), [])
        self.assertEqual(len(model.free_tags(INTEGER)), TAGS - 1)
        self.assertEqual(model.speculative[x(1)], RESET_ENTRY)

    def test_undispatched_groups_are_squashed(self):
        model = RenameModel()
        rename(model, Group.of(instruction(dst=x(1)), checkpoint=True))
        accept(model, Group.of(instruction(dst=x(2), sources=[x(1)])))
        accept(model, Group.of(instruction(dst=x(3)), checkpoint=True))
        accept(model, Group.of(instruction(dst=x(4))))
        model.flush(checkpoint=0)
        settle(model)

        first, second = dispatch_next(model), dispatch_next(model)
        self.assertIsNone(model.peek_dispatch())
        self.assertEqual((first.squashed, first.dst_tag[0]), (1, 2))
        self.assertEqual((second.squashed, second.dst_tag[0], second.checkpoint_id), (1, 3, 1))
        self.assertEqual(model.live_checkpoints(), [0])
        self.assertEqual(model.speculative[x(1)], Entry(0, 1))
        self.assertEqual(model.speculative[x(3)], RESET_ENTRY)

    def test_group_leaving_in_the_flush_cycle_is_not_squashed(self):
        model = RenameModel()
        accept(model, Group.of(instruction(dst=x(1))))
        settle(model)
        model.flush(committed=True)
        leaving = dispatch_next(model)
        settle(model)
        self.assertEqual(leaving.squashed, 0)

    def test_consecutive_flushes_apply_in_order(self):
        model = self.model
        model.flush(checkpoint=2)
        settle(model)
        model.flush(checkpoint=0)
        settle(model)
        self.assertEqual(model.speculative[x(1)], Entry(0, 1))
        self.assertEqual(model.live_checkpoints(), [0])
        model.flush(checkpoint=2)
        settle(model)
        self.assertEqual(model.speculative[x(1)], RESET_ENTRY)


# DISPATCH CHECK
class DispatchCheckTest(unittest.TestCase):
    def test_mismatches_are_listed(self):
        model = RenameModel()
        rename(model, Group.of(instruction(dst=x(1))))
        rename(model, Group.of(instruction(dst=x(1))))
        accept(model, Group.of(instruction(dst=x(2), sources=[x(1)]), checkpoint=True))
        settle(model)
        observed = copy.deepcopy(model.peek_dispatch())
        observed.src_tag[0] = 1
        observed.checkpoint_id = 3
        errors = model.check_dispatch(observed)
        self.assertEqual(len(errors), 2)
        self.assertIn("slot 0 source 0 src_tag: expected 2, observed 1", errors[1])
        self.assertIn("checkpoint_id: expected 0, observed 3", errors[0])

    def test_squashed_group_skips_source_and_old_tags(self):
        model = RenameModel()
        rename(model, Group.of(instruction(dst=x(1))))
        accept(model, Group.of(instruction(dst=x(1), sources=[x(1)])))
        settle(model)
        model.flush(committed=True)
        settle(model)
        observed = copy.deepcopy(model.peek_dispatch())
        observed.src_tag = [5] * 30
        observed.old_tag = [5] * 10
        self.assertEqual(model.check_dispatch(observed), [])

    def test_dispatch_with_nothing_in_flight(self):
        self.assertEqual(len(RenameModel().check_dispatch(Dispatch())), 1)

    def test_dispatch_ports_unpack(self):
        ports = {"dispatch_" + name: 0 for name in (
            "squashed", "slot_valid", "src_tag", "src_zero", "dst_valid", "dst_tag",
            "old_tag", "zero_idiom", "move_idiom", "checkpoint", "checkpoint_id")}
        ports["dispatch_src_tag"] = 0x1FF << 9 * 29
        ports["dispatch_dst_tag"] = 5 << 9
        observed = Dispatch.from_ports(ports)
        self.assertEqual((observed.src_tag[29], observed.dst_tag[1]), (511, 5))


# OBSERVED ALLOCATION
class ObservedTagsTest(unittest.TestCase):
    def groups(self):
        return [
            Group.of(instruction(dst=x(1)), instruction(dst=v(1))),
            Group.of(instruction(dst=x(2), sources=[x(1)])),
            Group.of(instruction(dst=x(3), sources=[x(2), v(1)])),
        ]

    def replay(self, model, dispatches=None):
        mismatches = []
        for group in self.groups():
            accept(model, group)
        settle(model)
        for position in range(3):
            observed = model.peek_dispatch() if dispatches is None else dispatches[position]
            mismatches += model.check_dispatch(observed)
        return mismatches

    def observed_run(self):
        model = RenameModel()
        for group in self.groups():
            accept(model, group)
        settle(model)
        return [dispatch_next(model) for _ in range(3)]

    def test_legal_observed_tags_match(self):
        observed = self.observed_run()
        for dispatch in observed:
            dispatch.dst_tag = [tag and tag + 40 for tag in dispatch.dst_tag]
        model = RenameModel(ObservedTags(observed))
        mismatches = self.replay(model, self.fix_sources(observed))
        self.assertEqual(mismatches, [])

    def fix_sources(self, observed):
        observed[1].src_tag[0] = observed[0].dst_tag[0]
        observed[2].src_tag[0:2] = [observed[1].dst_tag[0], observed[0].dst_tag[1]]
        return observed

    def test_tag_not_free_is_reported(self):
        observed = self.observed_run()
        observed[1].dst_tag[0] = observed[0].dst_tag[0]
        model = RenameModel(ObservedTags(observed))
        mismatches = self.replay(model, observed)
        self.assertTrue(any("not free" in text for text in mismatches), mismatches)

    def test_zero_tag_is_reported(self):
        observed = self.observed_run()
        observed[2].dst_tag[0] = 0
        model = RenameModel(ObservedTags(observed))
        mismatches = self.replay(model, observed)
        self.assertTrue(any("zero tag" in text for text in mismatches), mismatches)

    def test_early_reuse_is_reported(self):
        model = RenameModel(lambda tag_class, available, sequence, slot: 1)
        first = Group.of(instruction(dst=x(1)))
        out = rename(model, first)
        model.retire(retirement(first, out, squash=True))
        settle(model)
        accept(model, first)
        settle(model)
        errors = model.check_dispatch(model.peek_dispatch())
        self.assertTrue(any("too recently" in text for text in errors), errors)


# AXI REGISTERS
class AxiTest(unittest.TestCase):
    def test_reset_values(self):
        model = RenameModel()
        self.assertEqual(model.axi_read(ADDR_CONTROL), (0x3, OKAY))
        self.assertEqual(model.axi_read(ADDR_CHECKPOINT_LIMIT), (NUM_CHECKPOINTS, OKAY))
        self.assertEqual(model.axi_read(ADDR_STALL_TAGS), (0, OKAY))
        self.assertEqual(model.axi_read(ADDR_STATUS), (NUM_CHECKPOINTS << 8, OKAY))

    def test_limit_is_clamped(self):
        model = RenameModel()
        for written, stored in ((0, 1), (1, 1), (13, 13), (NUM_CHECKPOINTS, NUM_CHECKPOINTS), (NUM_CHECKPOINTS + 1, NUM_CHECKPOINTS), (0xFF, NUM_CHECKPOINTS)):
            self.assertEqual(model.axi_write(ADDR_CHECKPOINT_LIMIT, written), OKAY)
            self.assertEqual(model.axi_read(ADDR_CHECKPOINT_LIMIT), (stored, OKAY))

    def test_only_byte_lane_zero_is_written(self):
        model = RenameModel()
        model.axi_write(ADDR_CHECKPOINT_LIMIT, 0x0500)
        self.assertEqual(model.axi_read(ADDR_CHECKPOINT_LIMIT), (1, OKAY))
        self.assertEqual(model.axi_write(ADDR_CONTROL, 0, strobe=0xE), OKAY)
        self.assertEqual(model.axi_read(ADDR_CONTROL), (0x3, OKAY))

    def test_read_only_writes_are_ignored(self):
        model = RenameModel()
        for address in (ADDR_STALL_TAGS, ADDR_STALL_DISPATCH, ADDR_STATUS):
            self.assertEqual(model.axi_write(address, 0xFFFFFFFF), OKAY)
        self.assertEqual(model.axi_read(ADDR_STATUS), (NUM_CHECKPOINTS << 8, OKAY))
        self.assertEqual(model.axi_read(ADDR_STALL_DISPATCH), (0, OKAY))

    def test_unmapped_address_is_slverr(self):
        model = RenameModel()
        for address in (0x18, 0x40, 0xFC):
            self.assertEqual(model.axi_write(address, 1), SLVERR)
            self.assertEqual(model.axi_read(address), (0, SLVERR))

    def test_low_address_bits_are_ignored(self):
        model = RenameModel()
        model.axi_write(ADDR_CHECKPOINT_LIMIT | 3, 9)
        self.assertEqual(model.axi_read(ADDR_CHECKPOINT_LIMIT | 1), (9, OKAY))

    def test_axi_reset_restores_configuration(self):
        model = RenameModel()
        write_control(model, 0)
        write_limit(model, 2)
        model.reset_axi()
        self.assertEqual(model.axi_read(ADDR_CONTROL), (0x3, OKAY))
        self.assertEqual(model.axi_read(ADDR_CHECKPOINT_LIMIT), (NUM_CHECKPOINTS, OKAY))
        out = rename(model, Group.of(instruction(dst=x(1), zero=True)))
        self.assertEqual(out.zero_idiom[0], 1)

    def test_stall_counters_unknown_after_a_stall(self):
        model = RenameModel()
        model.decode_stalled()
        self.assertEqual(model.axi_read(ADDR_STALL_TAGS), (None, OKAY))
        model.reset_core()
        self.assertEqual(model.axi_read(ADDR_STALL_TAGS), (0, OKAY))


# RANDOM RUN
class RandomBench:
    def __init__(self, seed, limit):
        self.random = random.Random(seed)
        self.model = RenameModel()
        self.limit = limit
        self.rob = deque()
        self.accepted = 0
        self.counts = {"checkpoint flush": 0, "committed flush": 0, "tag stall": 0,
                       "checkpoint stall": 0}
        self.model.axi_write(ADDR_CHECKPOINT_LIMIT, limit)
        settle(self.model, 2)

    def random_register(self, tag_class):
        return register(tag_class, self.random.randrange(32))

    def random_group(self, checkpoint_rate):
        pick = self.random
        vector_share = pick.choice([0.0, 0.3, 0.8])
        slots = []
        for _ in range(pick.randint(0, SLOTS)):
            tag_class = VECTOR if pick.random() < vector_share else INTEGER
            dst = self.random_register(tag_class) if pick.random() < 0.8 else None
            sources = [self.random_register(tag_class) if pick.random() < 0.6 else None
                       for _ in range(3)]
            slots.append(instruction(dst, sources, zero=pick.random() < 0.1,
                                     move=pick.random() < 0.1))
        return Group.of(*slots, checkpoint=pick.random() < checkpoint_rate)

    def ready(self):
        model = self.model
        waiting = model.decode_register
        needed = 10 * (2 if waiting is not None else 1)
        if any(len(model.available_tags(tag_class)) < needed for tag_class in range(CLASSES)):
            self.counts["tag stall"] += 1
            return False
        if len(model.live_checkpoints()) + int(bool(waiting and waiting.checkpoint)) + 1 > self.limit:
            self.counts["checkpoint stall"] += 1
            return False
        return True

    def retire(self, rate):
        if not self.rob or self.random.random() >= rate:
            self.model.retire([])
            return False
        group, dispatch, squashed = self.rob.popleft()
        release = bool(dispatch.checkpoint) and not squashed
        self.model.retire(retirement(group, dispatch, squash=squashed), release=release)
        return release

    def flush(self, releasing):
        model = self.model
        live = model.live_checkpoints()[1 if releasing else 0:]
        targets = [position for position, (_, dispatch, squashed) in enumerate(self.rob)
                   if not squashed and dispatch.checkpoint and dispatch.checkpoint_id in live]
        if targets and self.random.random() < 0.6:
            position = self.random.choice(targets)
            model.flush(checkpoint=self.rob[position][1].checkpoint_id)
            younger = list(self.rob)[position + 1:]
            self.counts["checkpoint flush"] += 1
        else:
            named = self.random.choice([c for c in range(32) if c not in live])
            model.flush(committed=self.random.random() < 0.5, checkpoint=named)
            younger = list(self.rob)
            self.counts["committed flush"] += 1
        for entry in younger:
            entry[2] = True

    def dispatch(self):
        model = self.model
        if not model.in_flight or model.in_flight[0].accepted_cycle + 4 > model.cycle:
            return
        group = model.in_flight[0].group
        expected = dispatch_next(model)
        self.rob.append([group, expected, bool(expected.squashed)])

    def step(self, retire_rate, checkpoint_rate):
        pick = self.random
        releasing = self.retire(retire_rate)
        flushing = pick.random() < 0.02
        if flushing:
            self.flush(releasing)
        elif pick.random() < 0.8:
            self.dispatch()
        if not flushing and self.ready() and pick.random() < 0.9:
            self.model.decode(self.random_group(checkpoint_rate))
            self.accepted += 1
        self.model.clock()

    def held_tags(self, tag_class):
        model = self.model
        held = model.free_tags(tag_class)
        held += [entry.tag for reg, entry in enumerate(model.committed)
                 if register_class(reg) == tag_class and entry.tag]
        groups = [(record.group, record.expected) for record in model.in_flight]
        groups += [(group, dispatch) for group, dispatch, _ in self.rob]
        for group, dispatch in groups:
            held += [dispatch.dst_tag[i] for i, slot in enumerate(group.slots)
                     if dispatch.dst_valid[i] and dispatch.dst_tag[i]
                     and register_class(slot.dst_reg) == tag_class]
        return sorted(held)


class RandomRunTest(unittest.TestCase):
    def test_tags_are_conserved(self):
        bench = RandomBench(seed=11, limit=8)
        while bench.accepted < 3000:
            phase = (bench.model.cycle // 300) % 3
            bench.step(*[(0.35, 0.05), (0.35, 0.5), (1.0, 0.3)][phase])
            for tag_class in range(CLASSES):
                self.assertEqual(bench.held_tags(tag_class), list(range(1, TAGS)),
                                 f"class {tag_class} in cycle {bench.model.cycle}")
            self.assertLessEqual(len(bench.model.live_checkpoints()), 8)
        for name, count in bench.counts.items():
            self.assertGreater(count, 0, name)


if __name__ == "__main__":
    unittest.main()
