from .core import (CAUSE_CODES, CAUSES, LANES, LINE, MAX_BATCH, MAX_KEY, MAX_PARTITIONS, MAX_ROW, MIN_ROW,
                   MULTIPLIERS, Descriptor, DescriptorError, Result, key_hash, partition_of,
                   run_batch)
from .case import Case, CaseError, expand_recipe, load_case

__all__ = [
    "CAUSE_CODES", "CAUSES", "LANES", "LINE", "MAX_BATCH", "MAX_KEY", "MAX_PARTITIONS", "MAX_ROW", "MIN_ROW",
    "MULTIPLIERS", "Descriptor", "DescriptorError", "Result", "key_hash", "partition_of",
    "run_batch", "Case", "CaseError", "expand_recipe", "load_case",
]
