from .core import (CAUSE_CODES, CAUSES, LANES, LINE, MAX_BATCH, MAX_KEY, MAX_PARTITIONS, MAX_ROW, MAX_STRING,
                   MIN_ROW, MULTIPLIERS, REFUSAL_CODES, STRING_MULTIPLIERS, Descriptor, DescriptorError, Result,
                   StringColumn, key_hash, key_words, partition_of, run_batch)
from .case import Case, CaseError, expand_recipe, load_case
from .slot import Slot

__all__ = [
    "CAUSE_CODES", "CAUSES", "LANES", "LINE", "MAX_BATCH", "MAX_KEY", "MAX_PARTITIONS", "MAX_ROW", "MAX_STRING",
    "MIN_ROW", "MULTIPLIERS", "REFUSAL_CODES", "STRING_MULTIPLIERS", "Descriptor", "DescriptorError", "Result",
    "StringColumn", "key_hash", "key_words", "partition_of", "run_batch", "Case", "CaseError", "expand_recipe",
    "load_case", "Slot",
]
